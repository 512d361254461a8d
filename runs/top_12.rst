Top run 12: the two RTL fixes, taps under the lanes, M5 straps at 5.4 um and tie cells by load
=============================================================================================

This run built the top again from its synthesis on the RTL of commit c8ff3c2 and the flow of commit
87071ff, on the routed lane-5's views. Against run top-11 it has:

- the sample FIFO's overflow report held at 0 while its read side is in reset, and the code streamer's
  read-modify-write taking the old row from its own side's two SRAMs (``rtl/top``);
- 45 taps added in the rows that tapcell leaves sparse under the lanes' halo (``flow/corr_top_pdn.tcl``);
- the top's M5 straps at 5.4 um instead of 10.8 um, for the static drop along the rails;
- one tie cell for each load of a tie net, laid before the tree (``flow/corr_top_cts.tcl``: 23 TIEHIx1
  and 12 TIELOx1 added, where one TIEHIx1 had driven 24 pins across the die).

Synthesis, floorplan and placement ran with ``make build/corr_top/3_place.odb THREADS=8`` (15:55 to
16:32); the tree, its repair and the global route ran by hand with the Makefile's environment on 8
threads, since a make of the top's later stages would have built the lane again from the new content
of shared scripts.

Placement and tree
------------------

.. code-block:: text

   stage     clk_h WNS   TNS (ps)    endpoints  hold    cells    cell area   utilisation
   place     -219.9      -130,131    1,616      +38.9   110,477  147,450 um2 64.0%
   cts       -202.2      -135,728    1,959      +4.8    120,816  149,085 um2 64.7%
   top-11
   cts       -284.1      -377,876    5,075      +5.8    120,200  149,205 um2 64.7%

The repair after the tree found 2,816 setup misses and 3,141 hold misses (-88.9 ps at
``u_collector.u_channels.hold_copy[58]`` SE), and placed 3,948 hold buffers. After it, the worst setup
path is ``scan_out[1]`` (-202.2 ps). The placed top also reads -156.8 ps on hclk and -365.6 ps on
smp_clk, each on one endpoint, at scan hops between the two domains (``signoff/pending``,
top_scan_domain_hops); the tree's restitching removes both.

Global route
------------

The global route ended without overflow on 17.2% of the tracks and 2,471,781 um of wire, after 31 of
its extra iterations and 1 hour 32 minutes (top-11: 15 iterations, 26 minutes, 16.4%), with the lane's
clean-checkout build and a second global route running beside it. The halved M5 pitch takes 2.6% of
M5's tracks, 2% of M3's and 1% of M4's; M6 carries 21.3% (18.3% in top-11):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3127598        971836           31.07%             0 /  0 /  0
   M3             4086542        938929           22.98%             0 /  0 /  0
   M4             3293931        883930           26.84%             0 /  0 /  0
   M5             3392019        233414            6.88%             0 /  0 /  0
   M6             3359404        714545           21.27%             0 /  0 /  0
   M7             4942119         77039            1.56%             0 /  0 /  0

While it ran, a fallback took the repaired tree (``4_cts.odb``), laid the M5 straps again at 10.8 um
(``pdngen -ripup``) and routed it globally in a folder of its own; it was stopped at its 16th extra
iteration when this route ended without overflow.

On the global route's estimate the slew repair buffered 546 nets (873 buffers), and the worst path's setup
repair went from -441.7 ps at the collector (``u_collector.s4_addend[35]`` D) to -265.4 ps on 4,112
endpoints (``u_collector.s2_hold_i[11]`` D; 2,147 cells resized, 31 buffers). The legalisation after it
then stopped the stage, so no ``5_1_grt.odb`` was written:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:          1
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  load_slew48450
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 44 DPL-0036

The failed cell is a buffer that the slew repair inserted at a load pin on the global route. Where it was
laid is not known, since the stage writes no database before the legalisation. Within 500 sites and 100
rows (27 um each way) a row is reached from most of the die, but not from the middle of a lane (111.4 by
123.7 um) or from over the two abutting survivor SRAMs of the decoder (x 60 to 129 um). The next run must find the cell's place before a fix is chosen, for example with a
database written before the legalisation. The stage ran from 17:09 to 19:38, so the detailed route was
not started in this pass, and the routed figures of the README remain top-11's.

A note on the clock estimate
----------------------------

A probe read the clock arrival at a write-data register of the code streamer's bank 0 on top-11's
repaired tree with the flow's estimate (``set_parasitics``, placement wires) and on its routed SPEF at
FF: 397.2 ps and 396.6 ps. A first probe without the flow's wire settings had read 243.8 ps there, and
was discarded. The routed hold misses therefore do not come from the clock wires' estimate at that
register.

Checks on the tree database
---------------------------

``signoff run signoff/corr_top.toml --early build/corr_top/4_cts.odb`` passed all five of its checks
(lock, placement, exceptions, constrained, sdc). Its placement check judged the taps of all 103,802
cells on a row and found none more than 30 um from a tap, where the routed top-11 had 520. The power,
IR drop and electrical checks need the routed database and were not run, so the effect of the M5 pitch
and of the tie cells on them is not measured yet.

Not run
-------

Detailed route, final files, GDS and every sign-off check that needs them. The clock tree figures
(``make check-clock-tree``) and flat timing were not run on this tree.

After this run, ``make check-four-state`` failed on the RTL it was built from: Icarus cannot elaborate the
code streamer's ``load_old[side][127:64]``, a loop variable's index into a packed two-dimensional array. The
next commit declares the two old rows as an unpacked array with the same logic; the four-state check (0
unknown in 4,418 samples) and the latency check pass on it, and sign-off's design, bench and coverage
checks pass.
