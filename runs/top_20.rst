Top run 20: the top laid out again with its split gates' test-enable nets repaired and routed for 30 rounds
=============================================================================================================

Question
--------

Run top-19's sign-off read 2,880 pins over the 0.32 ns slew limit at SS, the worst 5.151 ns at the
test-enable pins (SE) of the split clock gates' copies, and its GDS held gaps under 18 nm on M2 and M3 from the
793 violations that its three-round detailed route left (``runs/top_19.rst``). Does a repair of the scan_en
tree after the gate split bring the slew misses back under run top-15's listed 667 pins and 0.873 ns, and does
the 30-round route with the clean stage leave the top's GDS without gaps?

What ran
--------

* Commit b28149f: the tree stage (``flow/corr_top_cts.tcl``) runs ``repair_design`` with scan_en free after
  the gate split and the chain restitch, and the top's global-route stage frees scan_en before its slew repair.
  Commit b94d1a1: the clean stage keeps its best pass.
* ``make top-final THREADS=12`` on lane-12's files and views (``runs/lane_12.rst``), from an empty top folder but
  for synthesis: floorplan 23:49 to 23:54, placement to 00:12, tree to 00:24, repair on the tree to 00:38,
  global route and its repairs to 00:58, detailed route to 01:58 (53 minutes 31 seconds), clean stage to 02:00,
  final files to 02:06 and GDS to 02:07. The lane's second whole sign-off run and ``.ci/run`` (at nice 19) ran
  beside parts of it.
* A probe (an OpenROAD session outside the build, one thread) read the global-route stage's database at SS on
  the global route's estimate, with scan_en held and then free, and counted pins over their slew limit.
* On the routed top: ``signoff run --only routing,lvs,parasitics,slack,clocks,electrical -j 8`` and
  ``signoff run --only drc --seed 2 -j 3``, each in a folder of its own, and ``make check-metal-spacing-corr_top``.
  No whole sign-off run of the top was made.

Results
-------

.. code-block:: text

   stage, clk_h func_h at SS            top-20                                top-19
   placement, setup                     -303.1 ps (1,502 endpoints)           (top-18's placement)
   gate split                           513 of 898 gates split, 2,620         510 of 898, 2,630 copies
                                        copies
   slew misses with scan_en free,       4,598 after the split; 913 buffers    not repaired
   tree stage (placement estimate)      on 368 nets; 0 after the repair
   tree repair, setup / hold            -282.6 / +0.1 ps, 5,328 hold buffers  -303.5 / +1.4 ps, 5,743
   global route                         no overflow after 9 extra             no overflow after 9 extra
                                        iterations, 2,305,551 um              iterations, 2,306,513 um
   global route's repair                62 slew misses, 104 buffers
   global route's estimate, setup       -185.2 ps (4,592 endpoints)           -234.0 ps (5,257)
   global route's estimate, hold        -55.1 ps (1,572 endpoints)            -95.7 ps (1,996)
   probe on 5_1_grt.odb at SS           0 pins over their slew limit, scan_en held or free
   detailed route, violations a round   76,383  15,582  11,798  576  29  5    77,398  16,112  12,253  793
                                        5  0                                  (three rounds)
   clean stage                          no pass (no violation)
   final files, flow's reading          setup -241.3 ps (4,294 endpoints),    -249.9 ps, hold -92.3 ps
   (SS and FF loaded together)          hold -55.6 ps (2,364 endpoints);      (2,225)
                                        smp_clk hold -36.7 ps (17)
   cells, area, utilisation             135,641, 152,512 um2, 66.2%           135,731, 152,494 um2, 66.2%

The router reached no violation in its seventh round, and the clean stage had nothing to route again.

Spacing in the GDS
~~~~~~~~~~~~~~~~~~

``make check-metal-spacing-corr_top`` (02:09 to about 02:33, one thread) measured 34,144,937 M1, 15,643,085 M2
and 13,774,058 M3 shapes on the whole die: no gap under 18 nm on M1 and M2, and 8 on M3, at (26.915, 184.140),
(148.306, 184.140), (269.735, 184.140), (391.127, 184.140), (512.519, 184.140), (633.911, 184.140),
(755.339, 184.140) and (876.731, 184.140) um. The lanes stand at (0.576, 116.640) um and every 121.4 um to the
east, unmirrored (the top's DEF), so each gap is the lane's own M3 gap at (26.338, 67.500) um in one of the eight
lane instances; the top's own layout holds none. Of the places that the report on the earlier GDS named, none
holds a gap now.

Sign-off's checks on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only routing,lvs,parasitics,slack,clocks,electrical -j 8`` from 02:08 to 04:24 (2 hours 16
minutes), in its own folder (``build/signoff_top20``); the timing sessions ran one mode and corner at a time, from
02:13 to 03:26. It ended SIGNOFF FAIL only on the pending rows of routing and lvs, which both pass and whose rows
are removed; slack, clocks and electrical are open.

.. code-block:: text

   check        top-20                                                  top-19 (whole run)
   lvs          7 of 8: no short and no open traced; fails only on      68 shorts
                its pending row, which is removed
   parasitics   pass                                                    pass
   electrical   10 of 19: 737 pins over 0.32 ns at SS, 385 at TT, 439   2,880, 2,409, 2,399; worst
                at FF; worst 0.499 ns at SS, 0.512 ns at FF, at         5.151 ns (SE of a copy)
                u_collector.u_channels.g_channel[61].u_gate_hold1
                .u_icg_split7/SE
   slack        54 of 72: func_h setup -241.3 ps at SS (4,279 of        55 of 72: -249.9 ps (5,384),
                57,249 endpoints, u_cfg_bridge.lane_select[1] to        -57.7 ps at TT; hold -87.5
                target_read_data[164]), -51.5 ps at TT (102); hold      ps at SS, -84.6 ps at TT,
                -36.9 ps at SS (14 endpoints, smp_data[4] to the        -90.4 ps at FF; scan_out
                sample FIFO), -40.4 ps at TT (174), -52.9 ps at FF      -175.5 ps; removal -83.0 ps
                (2,228 in func_h, 1,953 in func_l, the secondary        at FF, -4.3 ps at SS
                sync engine's state[1] to prompt[26]); scan_out[15]
                output setup -220.5 ps at SS from u_lane_7's
                scan_out[1] (15 of 181), -111.7 ps at TT, -50.7 ps
                at FF; scan_shift removal -14.5 ps at SS at the bus
                bridge's core reset synchroniser (-54.3 ps at TT,
                -83.6 ps at FF); shift hold -62.4 ps at SS (25
                endpoints), -43.9 ps at TT, -52.9 ps at FF; shift
                output hold -5.7 ps at FF at ahb_irq (7 of 181)
   routing      pass (6 of 7; fails only on its pending row, now        4 of 26: 697 violations
                removed): 0 violations, 0 shorts, 0 opens on
                121,564 signal nets, 2,068,283 um of wire

Of the 737 pins over the slew limit at SS, 387 are SE pins and 118 ENA pins of the split gate copies, the worst
on the collector's hold1 gate copies; the other 232 are data pins (worst 0.460 ns). The tree stage's repair
with scan_en free took its count from 4,598 to 0 on the placement estimate, and the probe read 0 at SS on the
global route's estimate, so the slews that sign-off reads come from the extracted wires. The worst pin is now
within run top-15's listed 0.873 ns, and the count is 70 pins over top-15's listed 667.

Clock tree
~~~~~~~~~~

``make -j 2 check-clock-tree THREADS=2`` (lane-12 and top-20, from 02:35) fails on 20 figures:

.. code-block:: text

   figure, func_h                          top-20 SS   top-19 SS   top-20 FF   top-19 FF
   insertion through a lane (ps)           847.2       846.0       609.6       607.6
   insertion to a top register (ps)        890.9       927.0       608.5       644.3
   skew within the top (ps)                305.2       341.3       231.7       267.7
   skew between lane and top (ps)          267.5       307.3       232.7       231.0
   lane skew (ps, lane-12 / lane-10)       162.3       160.3       125.7       124.8

The latest top sink is u_viterbi.u_engine.g_butterfly[2].u_butterfly.metric_odd[3]; the earliest is the code
SRAM u_code_streamer.g_bank[1] (585.6 ps), and the top's registers' mean arrival is 729.4 ps at SS. Insertion
through a lane at SS and FF and the lane-to-top skew at FF read 1.2, 2.0 and 1.7 ps above top-19's.

The clocks check (21 of 27 items) reads the port registers' skew at 74.2 ps at SS against 40.7 ps, 79 of 135
over, res_data[97] the latest at 756.6 ps against a mean of 682.4 ps (73.6 ps at TT, 74.6 ps at FF), and clock
slew at 94.0 ps at TT against 60 ps on 5 of 25,377 pins, the worst at u_viterbi.survivor_macro[0]. Top-19
read 67.5 ps (17 over) and 148.3 ps (21 pins): the clock slew is better, and the port skew is 6.7 ps worse than
top-19's listed figure, on a new placement of the same RTL.

Not finished or not run
~~~~~~~~~~~~~~~~~~~~~~~

* The drc check with seed 2 was stopped at 04:27 with about 300 of its 485 windows run, to land within the
  session, and has no result on top-20.
* No whole sign-off run of the top, so no verdict and no figures in ``runs/signoff.csv`` for top-20.
* ``make result-port`` and ``make check-flat-timing`` have not run on top-20.

Open
----

* The 737 pins over the slew limit at SS: the extracted wires of the collector's gate copies read slower than
  the placement and global-route estimates on which the repairs ran. A slew repair on the routed wires (as the
  lane's ECO stage does) or a slew margin in the tree and global-route repairs is the next step.
* The port registers' skew (74.2 ps against 40.7 ps), setup (-241.3 ps at SS) and hold (-52.9 ps at FF) of the
  top, scan_out[15]'s output setup (-220.5 ps at SS, 45.0 ps worse than top-19's), the shift removal at the bus
  bridge's reset synchroniser (-83.6 ps at FF, 0.6 ps worse) and the shift output hold at ahb_irq (-5.7 ps).
* The lane's one M3 gap, which every lane instance of the top carries.
