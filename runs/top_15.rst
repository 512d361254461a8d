Top run 15: clock gates placed before the tree, scan clock balanced in shift
===========================================================================

This run is ``make top-final THREADS=12`` at commit a0c5bf4 in a build folder of its own, on the views of
lane-6. Its RTL is that of commit 7d3f1c1, as in run top-13. It changes the top's tree stage
(``flow/corr_top_cts.tcl``, ``flow/corr_top_scan_balance.tcl``) and, in mode scan_shift only, the SDC.

What moved the clock gates
--------------------------

Run top-13's hold misses came from leaf buffers laid up to 130 um from the collector's clock gates that they
drive (``runs/top_13.rst``). A probe wrote the location of three of those gates after each step of the tree
stage, on top-13's placed database. They stay where placement left them through the clock cell swap, its
legalisation and the trunks, and move 80 to 95 um in ``clock_tree_synthesis`` itself; no later step moves
them. Over the whole stage 316 of the 906 gates moved more than 40 um (34 um on average), and each gate
ended within 1.6 um, on average, of the centre of the cells it clocks. The tree builder thus moves each gate
to its registers' centre, but lays the tree above the gates to the spots where placement left them: in
top-13's tree 351 gates sat more than 40 um from the leaf buffer that drives them, 123 um at most.

The stage now puts each gate at the centre of the cells that it clocks before the tree builder runs (36.5 um
on average), and legalises them with the swapped clock cells. In this run's tree 14 gates sit more than 40
um from their leaf buffer, and the mean distance is 7.3 um, against 36.7 um.

Scan clock in shift
-------------------

Run top-13's sign-off run read -382.6 ps of hold in scan_shift at SS, from the bus domain's registers into
core registers. In shift scan_clk reaches the core mux and the two test muxes from one net, and the trees
below the test muxes are shallow: on top-13's placement with the new tree stage, the bus domain's registers
were clocked 332 ps, and the sample domain's 246 ps, before the core's (placement estimate). With buffers
ahead of the two test muxes' scan gates the worst shift hold on the tree's estimate moved from -246 ps to
-134 ps, and the lanes' outputs into the staging registers then led: the lanes' own tree is 73.6 ps shorter
in shift (``clock_tree_scan_shift_SS.txt`` of lane-6, 302.2 against 375.8 ps), while the top's scan_clk
port and chain are slower than clk_h's. A hold repair in shift alone on that database ran out of buffers
(RSZ-0060 after 5,863 buffers, -59.5 ps left), so it was not taken.

``flow/corr_top_scan_balance.tcl`` therefore switches the tree stage's session to the muxes' shift state by
case analysis, brings the core registers to the lanes' registers less their offset in mode H, by taking
buffers off scan_clk's balance chain, and brings the sample and bus domains to the core by buffers ahead of
their scan gates. In this run:

.. code-block:: text

   scan balance: lanes' registers 647.4 ps in shift, the core's 764.9 ps, offset in mode H -10.5 ps, target 636.9 ps
   scan balance: 5 buffers taken off scan_clk's balance chain, 0 added ahead of the core mux's scan gate, core registers 637.1 ps
   scan balance: u_smp_clock_mux registers from 468.8 to 634.8 ps with 6 buffers ahead of its scan gate
   scan balance: u_ahb_clock_mux registers from 281.8 to 627.4 ps with 13 buffers ahead of its scan gate

On top-13's placement with this stage the worst shift hold on the tree's estimate, before any repair, was
-68.0 ps (scan enable pins of the collector's hold registers) and the shift setup +145.5 ps, with the SDC
below.

In shift, ``clk_sel`` runs on scan_clk and feeds the muxes' enable synchronisers on the raw clk_h and
clk_l; timed as synchronous it read -1,089.5 ps in top-13's sign-off run. The SDC now bounds it as the
other synchroniser inputs are (814.6 ps, no hold). The crossing entry for ``scan_mode``, which matched no
crossing once the SDC timed scan_mode on the core clock, is taken out; ``signoff run --only crossings`` on
top-13's netlist then passes 16 of 16.

Placement, tree and global route
--------------------------------

The SDC change made the floorplan and placement run again; they repeat top-13's figures (-219.9 ps on 1,616
endpoints). The tree stage and its repair:

.. code-block:: text

   gates: 1,894 buffers ahead of 892 clock gates         (top-13: 1,447 ahead of 767)
   balance: 6 buffers on each core clock, top registers 683.5 ps against 701.1 ps
   repair at tree: clk_h -206.0 ps, hold +1.6 ps         (top-13: -202.2 and +4.8 ps)
   hold repair: 1,865 endpoints, 3,276 buffers           (top-13: 3,141 and 3,948)

The global route ended without overflow after 29 extra iterations, on 17.10% of the tracks and 2,459,377
um of wire. Its report on the global route's estimate:

.. code-block:: text

                 setup      TNS (ps)    endpoints   hold      endpoints
   top-15        -373.9     -439,178    5,737       -131.9    3,065
   top-13        -416.3                 4,005       -351.7    3,919

The worst hold path now runs from a gated hold register into ``u_collector.s2_hold_i`` at FF: the gated
branch clocks its registers at 377.5 ps, and the ungated registers' tree (``clk_regs``) clocks
``s2_hold_i`` at 601.7 ps, with 101.3, 62.1 and 51.3 ps in three of its wires on the global route's
estimate. The gates were brought to the ungated registers' arrival on the placement estimate, where the
two trees agreed; on the global route's wires the ungated tree is slower.

Detailed route and final files
------------------------------

.. code-block:: text

   pass 0   14.2 minutes   68,900 violations   (top-13: 86,796)
   round 1  11.6 minutes   20,242              (21,993)
   round 2   7.6 minutes   16,904              (17,873)
   round 3   4.4 minutes    3,159              (3,340)

The final stage's reading on the extracted SPEF, func_h:

.. code-block:: text

   clock     setup     TNS (ps)    endpoints   hold      endpoints
   clk_h     -405.2    -527,461    6,796       -137.2    2,861
   clk_l     +1,479.4                          +15.5
   hclk      +827.3                            +7.6
   smp_clk   +4,751.4                          -20.6     2
   cells 121,467, cell area 149,293.7 um2, 64.78% of the core
   top-13:   clk_h setup -450.2 ps (4,857 endpoints, TNS -409,881 ps), hold -278.4 ps (5,172 endpoints)

The worst routed setup is 45 ps better and the worst hold 141 ps better than top-13's, but the total
setup slack is worse, on more endpoints.

Probes on the routed database
-----------------------------

``scripts/clock_tree.tcl`` was run by hand on this run's ``final.odb`` and SPEF in func_h (not through make,
which is why ``make check-clock-tree`` has no record of it):

.. code-block:: text

   case        insertion through a lane   to a top register   skew in the top   lane to top
   func_h SS   1,006.2 ps                 949.3 ps            382.9 ps          439.7 ps
   func_h FF   755.4                      673.7               304.6             386.4
   top-13 SS   912.7                      1,130.0             523.5             473.2

An OpenSTA session on the SPEF in mode scan_shift read setup +109.5 ps and hold -145.1 ps (the bus
bridge's request address into ``reg_address``, bus domain to core), against -1,089.5 and -382.6 ps in
top-13's sign-off run; the removal of the bridge's core reset synchroniser reads -121.3 ps.

Whole sign-off run
------------------

``signoff run -j 8 --record signoff/corr_top.toml`` ran alone on this routed top, in a checkout of commit
16351f6 (the flow of a0c5bf4, the records of later commits), from 10:34 to 12:57: 2 hours 23 minutes, 35.0 GB
in its largest process. It ended SIGNOFF OPEN, the first run of the top that is not FAIL: 20 checks pass
(lock, design, structure, equivalence, bench, placement, coverage, crossings, mutants, RTL, grid, power,
parasitics, corners, IR drop, macros, constraints, exceptions, SDC, goals), and nine are open on their
pending rows (gatesim, size, routing, drc, lvs, slack, clocks, electrical, levels). It wrote 17 figures to
``runs/signoff.csv``.

.. code-block:: text

   check        top-15 (this run)                                   top-13
   crossings    16 of 16 pass                                       16 of 17 (stale scan_mode entry)
   slack        53 of 72 items pass                                 46 of 72
     func_h SS  setup -405.2 ps (6,779 of 53,439), hold -116.7 ps   setup -450.2, hold -260.1
     func_h TT  setup -204.2 ps, hold -123.2 ps                     -271.4, -268.8
     func_h FF  setup -90.0 ps, hold -132.3 ps (2,719 endpoints)    -174.4, -279.8
     func_l     setup met; hold -116.7 SS, -123.2 TT, -132.3 FF     setup met; hold as func_h
     scan_shift setup, hold, removal and output hold met            -1,089.5 setup, -382.6 hold
     outputs    scan_out[3] setup -263.7 ps at SS (from u_lane_1)   -227.8
   clocks       18 of 27; port registers' skew 112.0 ps at SS       21 of 27; 61.1 ps
                (40.7 ps allowed, 130 of 135 over), clock slew
                230.5 ps at TT (333 of 24,782 pins)                 400.8 ps (398 pins)
   electrical   667 pins over 0.32 ns at SS, 230 at TT, 193 at FF;  719, 333, 288
                worst 0.873 ns at a hold gate's enable
   routing      3,152 router violations, 866 of them shorts; no     3,205 and 855
                open among 107,390 signal nets
   drc          3 of 16 rules pass; M4.AUX.3 184, M4.S.2 152,       3 of 15
                M4.S.1 150, V4 26, M5.S.2 22 markers (485 of 2,425
                windows)
   lvs          271 shorts traced, no open                          299
   ir           0.53% on VDD, 0.61% on VSS, without the lanes'      1.35% and 1.32% at 300.28 mW,
                power (118.55 mW)                                   with the lanes' power
   size         76,730 of the top's own cells against 54,000        76,730
   gatesim      4 of 6: the review run from seed 3 fails on both    4 of 6, the same
                netlists, as at RTL
   levels       corr_lane: no run of its own has judged this GDS    the lane's run is OPEN

The lane's views and GDS here are copies of lane-6's in this run's own build folder, which no sign-off
run of the lane has judged: the levels check fails on that, and the power and IR checks took the lanes'
power from Liberty only, which gives none. The drop of this run therefore leaves out the lanes'
currents, and the figures that stand for the top with its lanes remain top-13's (1.35% and 1.32%). The
power figure written to ``runs/signoff.csv`` (118.55 mW) has the same gap, so a later record with the lanes'
power will read higher.

Shift timing now passes in sign-off: the hold of -145.1 ps that an OpenSTA session read on the SPEF
(above) is not among sign-off's misses, which use the scan_shift SDC's own clocks and case analysis. The
port registers' skew is worse than top-13's (112.0 against 61.1 ps): res_data's registers sit on the
ungated register tree, which reads slow on the routed wires (the hold misses of the global route).

Flat timing
-----------

``make check-flat-timing`` ran in the same checkout on this routed top and the eight lanes of lane-6 (each lane
by ``-path``), two OpenSTA sessions at a time, in 26 minutes 43 seconds and 8.4 GB, and failed with 76
problems:

.. code-block:: text

   mode        corner  setup (ps)  hold (ps)  worst hold endpoint
   func_h      SS        -405.2     -116.7    u_collector...g_channel[26].hold1_stored[10]/D
   func_h      FF         -90.0     -136.5    u_lane_4/data_q[15]/D
   func_l      SS         +39.1     -116.7    as func_h SS
   func_l      FF        +271.7     -132.2    u_collector...g_channel[8].hold1_stored[0]/SI
   scan_shift  SS         +42.1     -116.7    as func_h SS
   scan_shift  FF        +272.5     -145.1    reg_address[0]/D, from the bus bridge

The setup figures equal the sign-off run's. Two hold misses are flat timing's own: -136.5 ps at FF inside lane 4,
where the lane alone reads -9.5 ps, and -145.1 ps in shift at FF from the bus domain into the core, which the
sign-off run, passing scan_shift, does not report. Neither has been traced yet.

Not run
-------

The clock tree figures in func_l, and a hold repair on the routed database. After the
run, a ``make`` in the same folder rebuilt the tree and repair databases once more, since the checkout
had given ``scripts/clock_tree.tcl`` a newer date; it was stopped before global routing, and the routed
and final databases were not touched.

The routed top is drawn in ``runs/corr_top_route.png`` by ``scripts/placement_image.py`` on this run's
``final.odb``; it replaces top-13's picture.
