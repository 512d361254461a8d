Top RTL repair: seven faults and their cases
============================================

Question
--------

Port-level tests of ``corr_top`` reported seven faults in the top's own RTL: a pair phase that moved back on
an aligned stream, readouts neither dropped nor counted when their buffer reopened, a pending event
overwritten by the next one, readout words labelled from ``STATE`` as it stood when each word left, one result
word every two cycles after a stall, a late answer to an access abandoned at ``ahb_hresetn`` completing a
later access, and a ``VIT_CONTROL`` write that tore the pair being decoded. Does each mend remove its fault,
shown by a case that fails on the RTL before it and passes after it?

What ran
--------

Each case is a ``+test`` of ``tb/corr_top_tb.sv``, its tasks in ``tb/cases/``, listed in
``tests/top_cases.txt`` and run by ``make bench-cases``. Each was run on the RTL of commit 9ac189a and on its
mend, Verilator 5.046, seed 1, ``+period_ns=0.8146``, on a machine loaded by layout runs. The lines below are
from those runs' logs. TAPS 8 was built only for the two readout cases.

.. code-block:: text

   case (mend)                       before the mend                                  after
   decoder_phase (1a07d76)           channel 51's phase moves to 1 by step 16, back   all 5 channels move once, to 1,
                                     to 0 by 33, to 1 by 48, to 0 by 64; BENCH FAIL   by step 16; BENCH PASS
   readout_reuse (3b29048)           303 readouts not sent whole, OVERRUN 266; "sum   297 not sent whole, OVERRUN 297;
                                     word 6 (ch 3 k 0 interval 2) begins no later     BENCH PASS
                                     readout"; 100 errors, BENCH FAIL
   event_loss (ab95041)              trials 5 and 6 read IRQ_STATUS 0x12 and 0x02;    trials 5 and 6 read 0x12; the
                                     the switch's skip event replaced by turn 341's;  switch's skip event (turn 340)
                                     BENCH FAIL                                       arrives; BENCH PASS
   readout_label (67014c0)           channels 15, 27 and 39 labelled 13, 5 and 9,     24 sums matched; BENCH PASS
                                     all expected 1; 9 errors, BENCH FAIL
   result_rate (5d748ee)             gaps k4+0 k4+1 k4+2 k4+2; BENCH FAIL             k4+0 k4+1 k4+1 k4+1; BENCH PASS
   bus_reset_late_answer (a3374dc)   read of 0x1944 returned 0x00000021 with OKAY,    0 wrong reads in five bursts;
                                     expected 0x252f40d5, and two more; BENCH FAIL    BENCH PASS
   decoder_control (8772118)         3 of 96 pairs near a write explained by          0 pairs by neither; BENCH PASS
                                     neither INVERT; BENCH FAIL

In ``readout_reuse`` channel 27's readout starts in the cycle in which its buffer reopens in rounds 7 to 11
of 24. A copy of the collector that cut only a readout already under way failed the case (5 stale
readouts of channel 27). At TAPS 8 both readout cases failed before the mend with the reported symptoms (a
readout part-way through its buffer's reuse, split labels) and passed after it; the reference results of
the sign-off runs hold TAPS 4 sums only, so those runs were not judged at TAPS 8.

The three sign-off bench runs passed on each branch and on the merged RTL. The Python model's 91 tests pass on the
merged tree.

Decoder phase rule
------------------

After a phase move the surviving paths re-converge onto the sent path, and for clean symbols of one
magnitude a wrong state's metric can lead the sent path's by up to three magnitudes after 16 steps and by
none after 32 (``model/tests``, convergence test). The two windows after a move are therefore not judged,
but each still sets the next window's reference metric. The phase of the last two windows is kept in the
spare bits 57:56 of logical metric row 1, so no cycle is added and the decision-latency bound of 3,552
cycles stands. The argument covers error-free symbols of one magnitude; 300 error-free model streams of
mixed magnitudes each moved once, in runs that were not kept.

Cost and timing
---------------

The collector keeps each closed buffer's interval count, 3 bits for each of 192 buffers, 588 flops in all
with the readout's pipeline copies; they take no reset, since a close always writes them before a readout
reads them. The AHB bridge keeps one flop that is set while a core access is unanswered, cleared only by the
core reset. The decoder adds four flops for ``INVERT`` and ``THRESHOLD`` and two for the phase history. The
result stream's refill now depends on ``res_ready``: synthesised alone, its deepest path from ``res_ready``
grew from 6 to 13 levels (into the event source), and OpenSTA without wires read about +120 ps at SS with
the port's 326 ps input delay. None of this has been timed on a placed top.

Weaknesses left open
--------------------

* ``decoder_phase`` fails on the old RTL on 1 of its 4 distinct streams, and its random draws do not follow
  ``+seed``.
* ``readout_reuse`` hits the start in the reuse cycle in 5 of 24 rounds; a timing change in the collector or
  the result stream could move every hit out of its sweep without the case noticing.
* ``bus_reset_late_answer`` detects a late answer only when it lands while a later access waits; seed 2
  passes on the old RTL, so only seed 1 is listed. No case aborts a ``SYNC_CONTEXT`` write.
* ``result_rate`` fills the result path with event words only, so the round robin across sources is not
  exercised after a stall.
* ``decoder_control`` and ``readout_reuse`` do not compare decoded bit words.
* The sign-off bench runs do not exercise the new logic, so the sign-off coverage and mutant checks see it
  only through those runs.
* After a bus reset the first access waits with ``ahb_hreadyout`` low until the abandoned access has been
  answered, up to a decoder wait or a mode-switch hold; the interface gives no bound.
