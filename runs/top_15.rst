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

Not run
-------

``signoff run`` on this routed top, ``make check-flat-timing``, the clock tree figures in func_l, and a hold repair on the routed database. After the
run, a ``make`` in the same folder rebuilt the tree and repair databases once more, since the checkout
had given ``scripts/clock_tree.tcl`` a newer date; it was stopped before global routing, and the routed
and final databases were not touched.

The routed top is drawn in ``runs/corr_top_route.png`` by ``scripts/placement_image.py`` on this run's
``final.odb``; it replaces top-13's picture.
