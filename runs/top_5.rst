Top run 5: tree, repair and global route on the routed lane's views
===================================================================

This run took the placed top of run top-4 (frozen RTL of commit ee31f8e, the
same placement) through the tree stage again and on, on the abstract and the
slow and fast views of lane-3's routed database (insertion mean 379.5 ps at
SS). The stages ran by hand, with the environment of the Makefile's rules and
6 or 7 threads, while the lane was routed beside them:

* tree: ``flow/corr_top_cts.tcl`` as in commit e06314d;
* repair after the tree: ``flow/cts_repair.tcl`` with the top's setup repair
  held to its worst path (``-repair_tns 0``), as committed in 6c03a05, but
  without that commit's slew repair and scan_en budget, which came after the
  stage had started;
* global route: ``flow/global_route.tcl`` of commit 6c03a05 (slew repair,
  scan_en budget).

Tree and repair
---------------

The trunks and the balance repeat run top-4: the lane pins at 342.3 ps, the
top's registers raised from 538.0 to 676.1 ps by five buffers on each core
clock, against a target of 721.8 ps (lane pins plus the routed lane's mean).
The 15 SRAM clock pins hang on register-tree leaves 3.5 to 31.5 um from
their buffers.

The repair after the tree started from -666.3 ps of setup (``scan_out[19]``,
6,071 endpoints) and ended at -321.1 ps (TNS -248,807 ps, 5,062 endpoints)
after 1,498 resized cells; the worst paths then end at the Viterbi engine's
``decisions`` registers. The first of them starts at
``u_viterbi.u_pending.pending[39]``, whose QN drives 74 fF with a slew of
874 ps and 345 ps of delay: the tree stage's restitch had given it a long
scan wire, and no stage mended slews after it. The hold repair inserted
8,119 buffers (1,767 endpoints) and met hold (+3.5 ps). The stage took 49
minutes on 7 threads, against 80 for run top-4's full repair, which had
reached -148.3 ps.

Global route
------------

With the reserve of 0.1 on M2 and M3 the global route ended without
overflow, on 13.3% of the tracks and 1,972,042 um of wire, after 15 or more
of its extra iterations:

.. code-block:: text

   Layer   Resource   Demand  Usage (%)  Overflow
   M2       3125106   671456     21.49%         0
   M3       4166432   720201     17.29%         0
   M4       3325829   731770     22.00%         0
   M5       3483719   228515      6.56%         0
   M6       3359813   585647     17.43%         0
   M7       4942119    35704      0.72%         0

The slew repair then buffered 182 nets (311 buffers), of which the worst had
read 1.55 ns at ``g_lane[0].u_stage/lane_sample_sync``'s scan input. The
setup repair on the worst path went from -314.2 ps
(``u_collector.u_channels.ready[18]``) to -213.4 ps at ``scan_out[15]``
(4,743 endpoints). Hold then read -114.5 ps at the lanes' sample inputs
(``u_lane_4/sample_data[15]``, 1,554 endpoints), where the tree stage had met
it: on the global route's wires the lanes' clock pins come later than on the
placement estimate. The hold repair took about 90 minutes on one thread,
inserted 271 buffers and stopped with 99 endpoints unmended (``RSZ-0064``).
The stage took 2 hours 15 minutes in all (6 threads).

.. code-block:: text

   timing: func_h max clk_h worst -374.3 tns -271,347 endpoints 4,685
   timing: func_h min clk_h worst -100.8 tns -4,778 endpoints 99
   timing: func_h max clk_l worst +1,473.8
   timing: func_h max hclk worst +764.2, smp_clk +4,873.8

The report after the repair, on the global route's own estimate, puts the
worst setup path back at the collector's ``state_pilot[3]`` (-374.3 ps), the
channel state read through the 96-way tree that limits the top since run
top-3.

Detailed route
--------------

``flow/route.tcl`` (6 rounds) ran on 12 threads from 05:29. Pin access took
7.7 minutes, and the first pass 33.0 minutes (16.7 GB at its peak); it left
98,057 violations, where the lane's first pass leaves about 35,000. Round 1
stood at 80,866 violations at 60% after 20.6 minutes. At that pace the six
rounds would have ended after the pass had to close, so the route was
stopped, and the first pass alone was run again in a scratch folder to
write its violation report for the next attempt. The top has no detailed
route, final files or GDS from this run.

The first pass run again alone (11 threads, 38.5 minutes, scratch folder)
counted 113,154 violations and wrote 55,294 markers to its report; the
count differs from the 12-thread run's. Of the markers, 47,392 lie between
x = 400 and 640 um, the middle quarter of the die, from the south edge up
to the lane row, and 5,394 in the one 40 x 20 um tile at x 600 to 640 um,
y 80 to 100 um, just under the lanes. Most are on M2 (end-of-line keep-outs,
shorts, spacing), then M3 and M4; M5 to M7 carry a few thousand. The
detailed router sees a crowding there that the global route, at 13% of the
tracks over the whole die, does not show.

The picture of the global-routed database (``runs/corr_top_grt.png``, drawn
by ``scripts/placement_image.py``: flops blue, buffers orange, other logic
grey, macros dark) shows why: nearly all of the top's logic stands in one
block between the SRAM columns at about x = 400 to 640 um, while the south
half of the die east and west of it is almost empty. Which units stand in
that block has not been counted; spreading the logic over the free area is
the first change to try before the next route.

Scan
----

A ``RSZ-0104`` warning of the global route showed ``scan_in[16]``,
``scan_in[18]`` and ``scan_in[19]`` with no load. The tree stage's restitch
had walked up from each chain's first flop through the repair buffers ahead
of it, reached the head net and removed it with the port buffer; the first
flops were left on stale net handles. ``flow/scan_restitch.tcl`` now stops
that walk at a head net (commit 4079de1). A trial tree stage of the top
with the fix, in a scratch folder, starts all four chains at their port
buffers (``input31708`` to ``input31711``). This run's database keeps the
fault: three of the top's four chains do not shift.
