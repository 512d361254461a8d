Top run 18 routed: the repaired RTL to GDS, and its sign-off runs
================================================================

Question
--------

How does the repaired RTL (``runs/top_repair_cases.rst``), placed and given its tree as run top-18
(``runs/top_17.rst``), route on lane-10's views, and what do the sign-off command and the project's own
clock-tree check read on the result?

What ran
--------

* ``make top-final THREADS=12`` at commit f409086 from 02:51, on top-18's tree-stage database. Its global
  route was still in FastRoute's extra iterations against overflow after 1 hour 26 minutes, and was stopped.
* A probe (an OpenROAD session outside the build, four threads) routed top-18's ``4_cts.odb`` globally with
  the flow's settings, ten congestion iterations and ``-allow_congestion``, once with the flow's reserve of
  0.05 on M4 to M7 and once with none there.
* Commit a5d1dec sets the top's reserve on M4 to M7 to 0 in ``flow/global_route.tcl``. ``make top-final
  THREADS=12`` then ran from 04:17: global route and its repairs to 04:58, detailed route 05:04 to 06:14,
  final files and GDS to 06:22.
* The sign-off command in runs of their own folders, each with ``--only``: lock, design, bench,
  coverage, mutants and size at commit 4fdd447 from 03:50 (``-j 6``, while the global route ran), and on
  the routed top at commit a5d1dec from 06:29 four runs side by side:
  timing (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; ``-j 3 --record``),
  layout (placement, macros, grid, routing, antenna, power, ir, lvs; ``-j 3 --record``), drc (``-j 4``) and
  logic and project (gatesim, equiv, rtl, structure, crossings, frozen, rebuilt, levels, goals, faults;
  ``-j 3``). Together they name every check of the top's configuration but ``record``; the two runs with
  ``--record`` renewed their checks' figures in ``runs/signoff.csv``. Size and bench ran again with
  ``--record`` at 4fdd447 for the synthesised cell count, bench and goals again since goals take the bench's
  figures, and crossings again at commit 5450260.
* ``make check-clock-tree THREADS=2`` on the routed top and lane-10's clock reports, beside those runs.
* An OpenSTA session (``openroad``, outside the build) on the routed top's SPEF at SS read the worst hold
  paths with their clock paths.

Results
-------

Global route on top-18's tree-stage database:

.. code-block:: text

   reserve on M4 to M7      overflow after ten iterations (probe)      the flow's stage
   0.05 (flow/common.tcl)   657: M4 380, M6 182, M2 31, M5 48,         still in its extra iterations
                            M3 8, M7 8                                 after 1 h 26 min, stopped
   0 (commit a5d1dec)       338: M4 119, M5 133, M6 46, M7 40,         no overflow after 13 extra
                            none on M2 and M3                          iterations (13 min 56 s), 15.75%
                                                                       of the tracks, 2,453,339 um

The overflow lay on the horizontal layers at x 330 to 420 um and y 0 to 120 um, beside and between the
SRAM columns of the south half, over which only M6 runs horizontally (the SRAM abstracts block M1 to M4,
and M5 and M7 run vertically); the collector's logic lies on both sides of them. Top-15's route, on the RTL
before the repair, ended without overflow after 29 extra iterations with the reserve of 0.05.

.. code-block:: text

   stage, clk_h func_h at SS          top-18                          top-15 (RTL before the repair)
   tree repair, setup / hold          -295.0 / +2.2 ps                -206.0 / +1.6 ps
   global route's estimate, setup     -313.6 ps (3,965 endpoints,     -373.9 ps (5,737,
                                      TNS -268,668 ps)                TNS -439,178 ps)
   global route's estimate, hold      -237.7 ps (2,238 endpoints)     -131.9 ps (3,065)
   detailed route, violations         pass 0 84,645 (23.7 min),       68,900, 20,242, 16,904,
                                      then 25,277 (20.3), 20,781      3,159
                                      (14.3), 7,386 (12.3)
   routed, on the extracted SPEF      setup -390.8 ps (4,772,         -405.2 ps (6,779 in
                                      TNS -348,409 ps), hold          sign-off), hold -137.2 ps
                                      -274.5 ps (2,537)
   smp_clk hold, routed               -84.1 ps (25 endpoints)
   cells, area, utilisation           122,274, 149,594 um2, 64.9%     121,467, 149,294 um2, 64.8%

The router's 7,386 violations after its three rounds are Lef58EolKeepOut 3,046, Short 2,052, Metal
Spacing 823, Lef58SpacingEndOfLine 688, Lef58CutSpacingTable 525, Cut Short 105 and one Corner Spacing
(``5_route_drc.rpt``, 146 rechecks besides), against top-15's 3,159.

``runs/corr_top_18_route.png`` draws the routed database by ``scripts/placement_image.py``.

Sign-off
--------

Results by check, as each run printed them (the figures of the slack, electrical and clock-tree rows are at SS
unless named):

.. code-block:: text

   check        top-18                                                top-15 (whole run)
   lock, design, bench, coverage, mutants
                pass; coverage 96.2% lines, 93.0% branches; mutants   pass; 26 of 30, 19 of 20
                26 of 30, 19 of 20 in control logic (93 caught)       on the bench of 42e74c2
   size         open: 79,215 of the top's own cells against 54,000;   open: 76,730
                85,830 at synthesis
   structure, equiv, rtl
                pass (rtl: 12 of 79,193 compare points on 20,000      pass
                random cycles)
   crossings    14 of 16 at first: scan_mode into u_lane_*.scan_mode  16 of 16
                had no entry; 17 of 17 with commit 5450260's entry
   gatesim      open, 4 of 6: the review run from seed 3 fails on     the same
                both netlists at channel 14's first interval
                (10.49 deg), as at RTL
   levels       open: no whole run of the lane has judged the lane    open
                GDS in the build folder
   goals        pass (with bench, in a run of their own, since the    pass
                logic run had no bench figures)
   parasitics, corners
                pass                                                  pass
   slack        open, 49 of 72: func_h setup -390.8 ps (4,758 of      53 of 72: -405.2 ps,
                54,629), -193.7 ps at TT, -85.6 ps at FF;             -204.2, -90.0; hold
                scan_out[1] -261.0 ps; hold -236.2 ps (607            -116.7, -123.2,
                endpoints), -259.5 ps at TT, -280.8 ps at FF          -132.3 ps
                (2,439) in every mode; minimum pulse width
                -256.8 ps on 163 of 25,377 clock pins
   electrical   open, 10 of 19: 758 pins over the 0.32 ns slew limit  667, 230, 193 pins;
                at SS, 362 at TT, 350 at FF in every mode, the worst  worst 0.873 ns
                0.613 ns at a collector hold gate's clock pin
   clocks       open, 18 of 27: port registers' skew 97.5 ps against  18 of 27: 112.0 ps,
                40.7 ps on clk_h (126 of 135 over, res_valid the      230.5 ps at TT (333
                latest) and 81.5 ps on clk_l; clock slew 582.6 ps     pins)
                at TT against 60 ps (2,560 of 25,377 pins, the
                collector's hold registers)
   sdc, constrained, exceptions
                pass                                                  pass
   placement, macros, grid, routing, power, ir, lvs
                no result: their run was killed by the kernel out of   pass except routing
                memory (23.4 GB) at about 07:46, 77 minutes in, while  and lvs, open
                make check-flat-timing ran beside it
   drc          open, 3 of 18 rules pass: 1,177 markers in 485 of      3 of 16: about 557
                2,425 windows (M4.S.2 408, M4.AUX.3 274, M4.S.1 184,  markers (M4.AUX.3 184,
                M5.S.2 108, M6.S.2 50, V3.S.2 14, M7.S.2 10, M6.S.1   M4.S.2 152, M4.S.1
                4 and five rules with 1 or 2), 2 hours                150)

The timing run took 96 minutes, and wrote setup, hold and timed-endpoint figures to ``runs/signoff.csv``.
The layout run's death leaves top-18 without a sign-off reading of its placement, grid, routing, LVS, power
and IR drop; the top's standing figures for those remain top-15's and top-13's.

Clock tree
----------

``make check-clock-tree`` on the routed top and lane-10's reports fails on 20 figures (``scripts/clock_tree.tcl``,
one session a mode and corner):

.. code-block:: text

   func_h                                SS          FF          limit     top-15 at SS
   lane's own skew                       160.3 ps    124.8 ps    80 ps     161.9 ps
   top: insertion to a top register      1,174.0     871.9       595       949.3
   top: insertion through a lane         859.5       620.2       595       1,006.2
   top: skew within the top              604.8       502.4       80        382.9
   top: skew between lane and top        560.1       446.9       100       439.7
   top registers' mean arrival           760.1       503.2

func_l reads 1,171.5 and 839.2 ps at SS and 870.3 and 601.5 ps at FF, with the same skews within 3 ps. The
latest sink at every corner is a collector hold register behind its channel's clock gate, and the earliest
an SRAM of the code streamer.

The worst hold path at SS (OpenSTA session on the SPEF) launches from ``u_collector.u_channels.hold_copy[48]``,
clocked at 649.4 ps, and ends at ``g_channel[21].hold1_stored[16]``, clocked at 1,160.0 ps (-236.2 ps). On the
capture side the ungated tree's leaf buffer ``clkbuf_leaf_6_clk`` drives 84.8 fF, the channel's clock gate
then reads 279.8 ps of delay and 186.9 ps of slew on 29.6 fF, and the register's clock pin 260.4 ps of slew
after 86.9 ps of wire from its last buffer. These loads on short logical distances are wires detoured round the
collector's congested layers, the cause that run top-16's probe found, now larger on the repaired RTL's
placement.

``make check-flat-timing`` on this top with eight lane-10 lanes fails with 76 problems in about 38 minutes:
func_h setup -390.8 ps at SS and -85.6 ps at FF, hold -236.2 ps at SS and -280.8 ps at FF in every mode (the
same register), func_l setup +84.0 ps, scan_shift setup +108.9 ps at SS.

Notes
-----

The reserve change in ``flow/global_route.tcl`` reached the lane's content stamp for its global-route
stage, although its lane branch is unchanged, so the lane's stamp was written again and its routed files
dated again by hand, and the top's tree-stage files after them, so that make took up the top at its global
route. Lane-10's files were made with the lane branch of that script as it stands.
