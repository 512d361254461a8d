Top run 13: make signoff from a clean clone, routed with the wider legalisation window
=====================================================================================

This run is ``make signoff THREADS=12 SIGNOFF_JOBS=12`` on a clean clone of commit 6650b65 with an empty
build folder, started at 21:57:48 with an empty ``HOME``. The top's synthesis was started at the same time
by ``make build/corr_top/synth.v`` in the same clone and folder (159 s), so that it did not wait for the
lane. Its RTL is that of commit 7d3f1c1, and its flow differs from run top-12's only in the legalisation
after the top's global-route repairs (``flow/global_route.tcl``): cells laid over a macro are listed
first, and the top's window is 70 um each way.

Lane (lane-6)
-------------

The lane went from synthesis to GDS and its four views in 44 minutes 34 seconds (21:57:48 to 22:42:22),
its detailed route taking 24 minutes on 12 threads. Every figure equals run lane-5's, made on 8
threads, and the clean-clone lane of commit 87071ff, made on 4:

.. code-block:: text

   placement        clk_h -1.3 ps (2 endpoints), hold +11.8 ps
   repair at tree   clk_h +10.9 ps, hold +6.0 ps
   global route     clk_h -7.6 ps (1 endpoint), hold +3.3 ps
   detailed route   2,324 violations after its last round
   final (SPEF)     clk_h -64.2 ps (255 endpoints, TNS -2,166.5 ps), hold -9.0 ps (6 endpoints)

Top placement, tree and global route
------------------------------------

The floorplan, placement (22:43 to 23:00), tree (23:04) and its repair (23:13) gave run top-12's figures:
-219.9 ps placed on 1,616 endpoints, -202.2 ps and +4.8 ps of hold after the tree's repair, 120,816 cells.
The global route ended without overflow after 28 extra iterations, on 17.20% of the tracks and
2,471,781 um of wire, as in top-12; the slew repair buffered 546 nets (873 buffers) and the worst path's
setup repair resized 2,147 cells and inserted 31 buffers, as in top-12.

Before the legalisation the stage listed 236 cells that the repairs had laid over a macro, all of them
buffers of the slew repair (``wire*``), over lanes 2 to 4, the code streamer's SRAMs and the collector's
sum SRAMs:

.. code-block:: text

   over macro: wire48545 at (328.05, 72.09) um over u_code_streamer.g_bank\[0\].u_code_sram.u_macro
   over macro: wire48575 at (561.17, 180.36) um over u_lane_4
   over macro: 236 cells before legalisation
   [INFO DPL-0005] Max displacement: +/- 1296 sites horizontally, +/- 259 rows vertically.
   Total Placement Failures:          0
   max displacement           53.4 u

The legalisation placed every cell, the farthest 53.4 um from where the repair had laid it, so the
stage wrote ``5_1_grt.odb`` where top-12's had stopped (DPL-0036). Its report on the global route's
estimate reads -416.3 ps of setup on 4,005 endpoints and -351.7 ps of hold on 3,919 endpoints (top-11:
-293.4 and -79.6 ps). The stage ran from 23:13 to 00:45.

Detailed route and final files
------------------------------

.. code-block:: text

   pass 0   15.1 minutes   86,796 violations   (top-11: 64,151)
   round 1  13.9 minutes   21,993              (13,192)
   round 2   9.9 minutes   17,873              (10,127)
   round 3   6.2 minutes    3,340              (913)

The 3,340 violations left are end-of-line keep-outs (1,315), shorts (888, 347 of them on M2), metal
spacing (479), end-of-line spacing (293) and cut spacing on V3 and V4 (216). The final stage's reading
on the extracted SPEF, func_h:

.. code-block:: text

   clock     setup     TNS (ps)    endpoints   hold      endpoints
   clk_h     -450.2    -409,881    4,857       -278.4    5,172
   clk_l     +1,479.8                          +15.6
   hclk      +821.3                            +7.4
   smp_clk   +4,748.8                          -1.6      1
   cells 121,713, cell area 149,303.8 um2, 64.78% of the core

The worst setup path runs from ``u_collector.s3_join_q[14]`` to ``u_collector.s4_addend[84]`` (-450.2
ps), with the collector's ``s2_hold_i`` and ``u_channels.ready`` next (-447.1 and -399.4 ps). Run top-11
(RTL of commit ee31f8e) read -372.2 ps of setup and -96.3 ps of hold.

The routed top was drawn in ``runs/corr_top_route.png`` (since replaced by run top-15's) by ``scripts/placement_image.py`` on ``final.odb``
(lanes and SRAMs dark, flops blue, buffers orange).

Cause of the hold misses
------------------------

A probe timed the worst hold path at FF on the routed database and its SPEF (``report_checks
-format full_clock_expanded``). It runs from ``u_collector.u_channels.hold_copy[71]`` to
``g_channel[32].hold0_stored[7]``, whose clocks arrive at 422.6 and 795.2 ps. The capture branch
loses 305 ps in two wires:

.. code-block:: text

   clkbuf_5_9_0_clk/Y (321.2, 82.9 um)  ->  clkbuf_leaf_81_clk/A (450.6, 83.4 um)   wire 183.4 ps, slew 550.9 ps
   clkbuf_leaf_81_clk/Y                 ->  g_channel[32].u_gate_hold0/CLK (371.6)   wire 121.3 ps, slew 366.5 ps

The net ``clknet_5_9_0_clk`` carries 189.5 um of M5, 73.5 um of M4 and 56.9 um of M6, 2.5 times its
129 um span, to four leaf buffers at x 450 um, and ``clknet_leaf_81_clk`` takes the clock 80 um back
west to four of the collector's hold clock gates near x 370 um. These four gates stood at x 447 to 453
um in the placed database (``3_place.odb``, ICGx1) and stand at x 366 to 374 um in the tree database
(``4_1_tree.odb``, ICGx2), while the leaf buffer sits where they were placed. The stage's two
legalisations report 0.6 and 20.0 um of largest displacement, so what moved the gates 80 um within
the stage is not yet known. The tree builder takes the 898 clock gates as macro sinks ("Clock net clk
for macros has 898 sinks") and clusters them in groups of up to 4 within 247.3 um (CTS-0029), against
the 8,971 registers of ``clk_regs``. The hold repair at the tree stage, on the placement estimate, did
not correct the long wires. The next run must find where the gates move and keep each cluster's buffer
beside its gates, before any later stage is worth running.

Sign-off runs
-------------

The lane's run (``signoff run -j 12 signoff/corr_lane.toml``, 01:38 to about 01:58) ended SIGNOFF OPEN as
lane-5's did: 20 checks pass, and routing, drc, lvs, slack, clocks and electrical are open. Its lock check
read N/A in the clean clone's folder, where it found no lock to compare; ``signoff run --only lock`` passes
on both levels in the working checkout.

The top's run started at about 01:59 and was killed by the kernel about 21 minutes later, out of memory: its
process held 29.7 GB, while a flat timing check (two OpenSTA sessions) ran beside it by hand. It had printed:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  bench        10 of 10 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 354 s
   OPEN  gatesim      4 of 6 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 1201 s
   PASS  rtl          7 of 7 items passed, 1376 s

In the gate-level runs 11 of 12 pass on each netlist, the synthesised and the routed; the review run from
seed 3 fails on both at channel 14's first interval (-10.49 deg against 10 deg), as it does at RTL. Run
top-11's gate-level runs had all failed on the sample FIFO's false overflow, which commit c8ff3c2 removed.
The top's placement, routing, DRC, LVS, slack, clocks, electrical, power and IR checks did not report, so
this run has no verdict for the top. The make target then went on to ``make checks``, as its recipe does
after a failed step.

Own checks
----------

``make check-clock-tree`` (by hand, 2 threads, beside the sign-off run) failed on 20 figures:

.. code-block:: text

   case          insertion through a lane   to a top register   skew in the top   lane to top
   func_h SS     912.7 ps                   1,130.0 ps          523.5 ps          473.2 ps
   func_h FF     666.1                      851.8               461.8             387.8
   func_l SS     926.0                      1,126.6             523.7             524.1
   func_l FF     680.8                      850.0               461.9             434.0

The lane's own skew is 161.9 ps at SS and 126.2 ps at FF, as in lane-5.

``make check-flat-timing`` (by hand, the top's and the eight lanes' routed netlists and SPEF) failed:

.. code-block:: text

   mode        corner    setup ps   hold ps
   func_h      SS          -450.2    -260.1
   func_h      FF          -174.4    -279.8
   func_l      SS            63.3    -260.1
   func_l      FF           292.6    -279.8
   scan_shift  SS         -1089.5    -382.6
   scan_shift  FF          -751.9    -305.1

The make target's own ``make checks``, from about 02:20 to 03:20, after the killed sign-off run:

.. code-block:: text

   check-four-state          PASS 0 unknown in 4,418 control-output samples
   check-latencies           PASS sample to wipe-off 4 cycles in all 8 lanes, dump to sum write 7 cycles
   check-slvt-corr_lane      PASS 6,580 of 47,699 standard cells SLVT (13.8%)
   check-slvt-corr_top       PASS 67,520 of 486,291 standard cells SLVT (13.9%), the lanes' included
   check-utilisation-*       PASS lane 58.31% at the floorplan, layers up to M5; top layers up to M7
   check-scan-shift-corr_lane  PASS 2 chains, 13,482 flops, 0 mismatches
   check-scan-shift-corr_top   PASS 20 chains, 132,620 flops, 0 mismatches in 138,320 bits (Verilator build 1,254 s)
   check-flat-timing         FAIL the figures above, equal to the run by hand

``make signoff`` ended at 03:20 with a failure (``rc=2``), 5 hours 13 minutes after its start.

Whole sign-off run of the top, alone
------------------------------------

In the next working session ``signoff run -j 8 signoff/corr_top.toml`` ran again on this routed top (commit
5d3c7cd, whose flow, RTL and configuration equal 6650b65's), with nothing else memory-heavy beside it.
It took 2 hours 55 minutes, its largest process held 34.1 GB, and it ended SIGNOFF FAIL:

.. code-block:: text

   PASS  lock, structure, design, equiv, bench, coverage, grid, rtl, mutants, parasitics, corners, power,
         macros, exceptions, constrained, sdc, goals (17 checks)
   FAIL  crossings    16 of 17: the entry for scan_mode matches no crossing (the SDC times scan_mode on the
                      core clock since commit 340e1d9)
   FAIL  placement    4 of 5: nothing fails under its pending row (the taps of run top-12 pass)
   FAIL  ir           2 of 3: nothing fails under its pending row: 1.35% on VDD (9.5 mV) and 1.32% on VSS
                      at 300.28 mW, against 1.5%; with the lane's 0.99%, 2.34% against 3%
   FAIL  record       10 of 18: the run was made without --record, and runs/signoff.csv holds top-11's figures
   OPEN  size         76,730 cells against 54,000
   OPEN  gatesim      4 of 6 (review run, seed 3, on both netlists)
   OPEN  routing      4 of 32: 3,205 router violations, 855 shorts among them; 787 shorts traced
   OPEN  drc          3 of 15: M4.AUX.3 198, M4.S.1 162, M4.S.2 138, V4 31, M5.S.2 20 markers and fewer
   OPEN  lvs          6 of 7: 299 shorts, no open
   OPEN  slack        46 of 72 (below)
   OPEN  clocks       21 of 27: port registers' skew 61.1 ps at SS (40.7 allowed), clock slew 400.8 ps at TT
   OPEN  electrical   10 of 19: 719 pins over 0.32 ns at SS, worst 0.823 ns (place27917/A, the join path)
   OPEN  levels       the lane's run is OPEN

.. code-block:: text

   mode        corner   setup ps   hold ps   other
   func_h      SS         -450.2    -260.1   scan outputs -227.8; pulse width -61.0 at 5 clock pins
   func_h      TT         -271.4    -268.8
   func_h      FF         -174.4    -279.8
   func_l      SS         +135.6    -260.1
   func_l      TT         +256.7    -268.8
   func_l      FF         +335.3    -279.8
   scan_shift  SS       -1,089.5    -382.6   removal -351.3, output hold -275.6
   scan_shift  TT         -868.5    -327.9
   scan_shift  FF         +331.8    -305.1

The worst setup path in scan_shift runs from ``clk_sel`` (on scan_clk in shift) into the muxes' enable
synchronisers on the raw clk_h and clk_l, timed as synchronous; the worst hold paths in scan_shift run
from the bus domain's registers, clocked about 480 ps before the core's in shift, into core registers.
Commit a0c5bf4 bounds the first as a synchroniser input, balances the scan clock of the bus and sample
domains to the core's, and takes the crossing entry for scan_mode out; ``runs/top_15.rst`` records the
build that followed.

Not run
-------

The hold ECO on the routed database.
