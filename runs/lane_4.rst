Lane run 4: the scan restitch fix, repair of slews and of scan_en, and timing on the SPEF
========================================================================================

This run took the placed lane of run lane-3 (frozen RTL of commit ee31f8e, the
same placement) through the tree stage again and on to GDS
(``make lane-final THREADS=8``), with the flow of commit 6c03a05:

* The tree stage's restitch keeps each chain's head net (commit 9a795cc), so
  that ``scan_in[0]`` and ``scan_in[1]`` reach their chains again.
* The repair after the tree and the repair at global routing first mend slew
  and load limits (``repair_design``): the tree stage chains the flops again,
  and its new scan wires were never buffered. At the tree this buffered 2
  nets (6 buffers), at global routing 29 nets (55 buffers).
* During repair, ``scan_en`` is freed with the shift mode's earliest arrival
  (0 ps from the mean clock arrival) instead of no input delay at all
  (``flow/scan_enable.tcl``), so that its paths to the SE pins get hold
  repair. The tree stage's hold repair then added 1,113 buffers (726
  endpoints), and global routing 460 more (365 endpoints).
* The final stage times the design on the SPEF that it writes. Timed on the
  extractor's result in the same session, lane-3 had read +75.7 ps of setup;
  read from the file, the same database reads -64.4 ps, as sign-off does (a
  clock gate enable net of 24 loads reads 21.3 fF in the session and 39.3 fF
  from the file).

Global and detailed route
-------------------------

.. code-block:: text

   Layer   Resource  Demand  Usage (%)  Overflow
   M2        270697  158005     58.37%         0
   M3        494356  307559     62.21%         0
   M4        452906  197693     43.65%         0
   M5        444190  132207     29.76%         0
   Total    1662149  795464     47.86%         0

After the repair on the global route, clk_h had -7.6 ps of setup (one
endpoint) and +3.3 ps of hold at SS, on placement-style estimates of the
global route's wires.

The detailed router (6 rounds, 8 threads) took 57.7 minutes and left 2,324
violations, against 3,198 in lane-3:

.. code-block:: text

   Round          0      1      2     3     4     5     6
   Violations 35088  18374  17555  6915  4253  3181  2324
   Minutes     12.0   13.5   10.2   7.2   5.6   4.7   4.5

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    104      0     33      0
   EOL                  0     94      0     79      0     50      0      6
   Metal Spacing       36     76      0    116      0     22      0      6
   Recheck              1     27      0     20      0      3      0      0
   Short                0    260     20    178      5    163      3      6
   eolKeepOut           0    396      0    262      0    331      0     27

The violations cluster where lane-2's and lane-3's did, in the register file
with its gated clock branches: 2,290 of the 2,324 lie in x 0 to 80 um and y
40 to 100 um, and 1,005 in the one tile of 40 x 20 um at x 0 to 40 um, y 40
to 60 um (counted from ``5_route_drc.rpt``).

168,950 fillers went in, and the antenna check found no violation.

Routed figures
--------------

The flow's timing on the written SPEF (``build/corr_lane/final.log``), func_h
at SS: setup -64.2 ps on 255 endpoints (TNS -2,166.5 ps), hold -9.0 ps on 6
endpoints; clk_l +1,463.8 ps. The lane holds 49,503 cells, 8,567.2 um2 at
64.5% utilisation. The worst setup endpoints are the slot clock gates'
enables (``u_taps.g_slot[7].u_gate``, -64.2 ps), then ``s1_wipe_i`` (-48.0 ps).
Global routing's estimate read -7.6 ps: its wire model reads these nets about
60 ps faster than the extracted route.

The lane's clock tree on the routed database (``scripts/clock_tree.tcl``, from
the lane's clock pin, derates on, the mux's own synchronisers left out):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
   * - func_h SS
     - 460.2
     - 375.8
     - 161.9
   * - func_h FF
     - 317.0
     - 239.3
     - 126.2
   * - func_l SS
     - 459.9
     - 375.5
     - 162.2
   * - func_l FF
     - 316.6
     - 238.8
     - 126.3

The project's checks on the routed lane: ``check-slvt-corr_lane`` passes
(6,580 of 47,699 standard cells SLVT, 13.8%), ``check-utilisation-corr_lane``
passes (58.31% at the floorplan, 64.55% routed, wires, supply shapes and pins
on M1 to M5), and ``check-scan-shift-corr_lane`` passes: both chains of 6,741
flops each shift 13,612 bits with no mismatch (Verilator, 136 s to build).

Whole sign-off run
------------------

``signoff run -j 7 --record signoff/corr_lane.toml`` on this database took
30.5 minutes. Its verdict was SIGNOFF FAIL: 18 checks passed, three failed
only on rows of ``signoff/pending`` that no longer had a failure under them
(structure, constrained, record; the rows are removed), and six stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - lane-4
     - lane-3
   * - setup, func_h SS
     - -64.2 ps, 255 endpoints (clock gate enables first)
     - -64.4 ps, 60 endpoints
   * - hold
     - -9.5 ps at FF in every mode, 6 endpoints (QN to SI); shift at SS met
     - -7.3 ps at FF; -54.1 ps in shift at SS (scan_en to SE)
   * - routing
     - 2,287 router violations, 575 shorts traced, no open net
     - 3,198 violations, 2 open nets
   * - drc
     - 35 markers in the sampled windows (M4, M5 and V4 spacing)
     - M4, M5 and V4 spacing in 36 windows
   * - lvs
     - 192 shorts, no open net
     - 230 shorts, 2 open nets
   * - clocks
     - clock slew 226.0 ps at TT (limit 60), 492 of 13,488 pins
     - 301.6 ps, 510 pins
   * - electrical
     - 267 pins over 0.32 ns at SS (worst 0.459 ns), 72 at TT, 81 at FF
     - 461, 152 and 141
   * - structure
     - passes: scan_in[0] and scan_in[1] are read
     - 2 unread inputs
   * - crossings
     - passes with the core reset's entry for scan_shift
     - the reset into the mux synchronisers unlisted in shift

Power on the workload is 22.66 mW at TT (clock 8.14 mW, leakage 0.23 mW).
Static IR drop is 0.99% on VDD (6.92 mV at ``delaybuf_57_clk_h``) and 0.76%
on VSS, against 1.5% each. Bench, coverage, mutants, equivalence, gate-level
simulation, the grid, parasitics, corners, constraints and exceptions pass.
The run wrote the lane's figures to ``runs/signoff.csv``.

Trial of a timing ECO on the routed lane
----------------------------------------

A first version of ``flow/eco.tcl`` (not a stage of the build) read this
run's routed database with its SPEF at both corners, which reproduced
sign-off's -64.2 ps and -9.5 ps, and repaired on it (4 threads, scratch
folder): the slew repair buffered 57 nets (21 buffers), after which 49
endpoints missed setup, and resizing 61 cells brought setup to +5.9 ps; 63
hold buffers brought hold to +6.0 ps, all on the extracted wires and the
estimates of the new ones. The legalisation let every cell move; 471 nets
were touched and 387 had their wires taken off. The incremental detailed
route then stopped 7 minutes into its first round with ``DRT-1231``, a scan
enable pin (``cfg_code_freq[60]``) with no access point, and wrote no
database. The script now locks the cells that the repair left alone during
legalisation.

That version ran once more on the same database (3 threads, scratch
folder, commit of this record). The repair was the same: 57 nets buffered
for slew, 61 cells resized for setup, 63 hold buffers. Legalisation moved
the new and resized cells by at most 4.9 um (50.7 um in all), 313 nets were
touched and 229 had their wires taken off. The incremental detailed route
stopped again with ``DRT-1231`` on the same scan enable pin
(``cfg_code_freq[60]``), 5.5 minutes into its first round, and wrote no
database. The moves of the untouched cells are therefore not the cause; why
the router finds no access point on that pin has not been traced.
