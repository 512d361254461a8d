Top run 11: repair after the tree on the placement estimate, global and detailed route
======================================================================================

This run took run top-9's tree (``4_1_tree.odb`` of the flow of commit
afe639c, on the routed lane-5's views) through the rest of the flow with the
committed scripts of this pass: ``flow/cts_repair.tcl`` repairs both levels
on the placement estimate with a hold margin of 6 ps, ``flow/global_route.tcl``
leaves the top's hold alone, and ``flow/route.tcl`` caps the top's detailed
router at 3 rounds. The stages ran by hand with the Makefile's environment:
the repair and the global route on 7 threads, then the detailed route, the
final stage and GDS on 14.

Repair after the tree (03:01 to 03:18)
--------------------------------------

.. code-block:: text

   slew repair      121 buffers in 59 nets, 36 cells resized
   setup            5,859 endpoints, -340.5 ps (scan_out[1]); the worst path's repair resized 748 cells
                    (598 to a faster Vt), inserted 3 buffers: -283.7 ps, 5,400 endpoints
                    (u_collector.u_channels.ready[87] D)
   hold             2,008 endpoints, -103.7 ps (u_collector.u_channels.g_channel[52].hold0_stored[28] SE)
   hold repair      2,888 buffers, +6.0 ps
   report           clk_h -284.1 ps (5,075 endpoints), hold +5.8 ps; clk_l +1,479.2 ps;
                    120,200 cells, 149,204.7 um2, 64.7% of the core

The stage took 17 minutes, against more than two hours without an end for
the same tree's repair on a global route (run top-9).

Global route (03:20 to 04:07)
-----------------------------

The global route took 26 minutes and 15 of its extra iterations, and ended
without overflow on 16.4% of the tracks and 2,379,229 um of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3127827        981855           31.39%             0 /  0 /  0
   M3             4166432        939908           22.56%             0 /  0 /  0
   M4             3325829        928146           27.91%             0 /  0 /  0
   M5             3483719        200007            5.74%             0 /  0 /  0
   M6             3359813        613163           18.25%             0 /  0 /  0
   M7             4942119         21253            0.43%             0 /  0 /  0

On its estimate the slew repair buffered 280 nets (360 buffers), and the
worst path's setup repair went from -462.5 ps at the code streamer's SRAM
write data (``u_code_streamer.g_bank[0].u_code_sram.write_data[72]``) to
-224.3 ps (1,772 cells resized, 66 buffers). The stage's report:

.. code-block:: text

   timing: func_h max clk_h worst -293.4 tns -428,844 endpoints 6,545
   timing: func_h min clk_h worst -79.6 tns -43,482 endpoints 2,001
   timing: func_h min smp_clk worst -38.6 tns -431 endpoints 21
   timing: func_h max clk_l worst +1,476.8; hclk +737.4, hold +15.6
   cells 120,615, cell area 149,315.3 um2, 64.8% of the core

Hold, met at +5.8 ps on the placement estimate, reads -79.6 ps on 2,001
endpoints on the global route's; the stage no longer repairs the top's hold
(run top-5's repair there placed 271 buffers in about 90 minutes).

Detailed route (04:15 to 05:35, 14 threads)
-------------------------------------------

The router's pin access took 3.5 minutes, and its rounds ended as follows
(``flow/route.tcl``, capped at its round 3 for the top, so four passes):

.. code-block:: text

   pass 0   26.7 minutes   64,151 violations (16.4 GB at its peak)
   round 1  24.1 minutes   13,192
   round 2  14.2 minutes   10,127
   round 3   6.4 minutes      913

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     42      0      6      0      1      0      1      0
   EOL                 36      0     27      0     16      0      3      0      0      0      0
   Metal Spacing       26      0     82      0     24      0      2      0      0      0      0
   Recheck             10      0      7      0      1      0      0      0      0      0      0
   Short              100      6     47      0     68      1      9      0      4      0      1
   eolKeepOut         189      0     88      0    101      0     15      0      0      0      0

   wire 2,131,969 um; 1.57 million vias

Against run top-5's first pass at 60% density (98,057 violations in 33
minutes on 11 threads), the top at 35% density began with a third fewer and
fell to 913 in four passes. The cap of 3 rounds ended the router while each
round still removed most of what was left.

Final files and GDS
-------------------

The final stage (``flow/final.tcl``) wrote the netlist, DEF and database and
extracted the routed top; the GDS merge (``flow/gds.sh``, with the routed
lane-5's GDS) followed. Its first netlist could not be read by sign-off's
gate-level simulation: Yosys stopped at ``clk_h_balance_0``, a balance
buffer whose output net bears the same name, and Verilator at the gate
delay buffers (``gate_delay_108_1``). The final stage now renames such nets
(2,051 on this database) before it writes anything, and was run again on
10 threads (05:57 to 06:05, GDS by 06:07). Its reading of the SPEF in
func_h, both corners loaded:

.. code-block:: text

   timing: func_h max clk_h worst -372.2 tns -533,991 endpoints 6,800
   timing: func_h min clk_h worst -96.3 tns -48,738 endpoints 2,445
   timing: func_h min smp_clk worst -63.8 tns -763 endpoints 26
   timing: func_h max clk_l worst +1,480.1, min +15.6; hclk +771.4, min +14.7
   cells 120,615, cell area 149,315.3 um2, 64.8% of the core

The worst setup path ends at the code streamer's SRAM write data
(``u_code_streamer.g_bank[0].u_code_sram.write_data[49]`` D, -372.2 ps).
The worst hold path is a scan hop between two of those registers,
``write_data[16]`` to ``write_data[8]`` of bank 2, whose clocks arrive at
413.8 and 579.4 ps at FF: the registers of one SRAM's write data sit on
clock branches 166 ps apart. The first reading (14 threads, before the
renaming) gave -372.2 ps on 6,898 endpoints and -96.3 ps on 2,420; the
extraction's result differs a little between the two thread counts.

The routed top was drawn in ``runs/corr_top_route.png`` (cells only: lanes
and SRAMs dark, flops blue, buffers orange), which now shows run top-13.

Own checks on the routed top
----------------------------

Run from ``build/corr_top`` (run top-11's files, copied there with their
stages' stamps) while sign-off ran:

.. code-block:: text

   make check-slvt-corr_top        PASS 66,819 of 485,238 standard cells are SLVT (13.8%), limit 32%
                                   (the top's netlist with the routed lane-5's for its 8 lanes)
   make check-utilisation-corr_top PASS signals routed up to M7, supply shapes and pins up to M7
   make check-scan-shift-corr_top  PASS 20 of 20 chains (132,620 flops) shifted, 0 mismatches in
                                   138,320 bits; Verilator build 2,126 s, simulation 7 s

The scan-shift run flushes a pattern through the top's four chains (6,191
flops each) and the lanes' sixteen (6,741 each) of the routed netlists. Its
first attempt, on the netlist written before the final stage renamed the
nets that bear an instance's name, could not be built (Verilator: "Instance
has the same name as variable: gate_delay_108_1").

Clock tree (``make check-clock-tree``)
--------------------------------------

``scripts/clock_tree.tcl`` reads the routed top with its SPEF, one mode and
corner a session, and adds each lane's own figures (lane-5) to its clock
pin's arrival. Its first reading took every register of the top, the bus
and sample domains' as well, and so read 751.4 ps of skew from a bus bridge
register at 142.8 ps; the script now takes the registers of the mode's core
clock only (24,079 sinks with the SRAM clock pins; the lane's figures are
unchanged by the fix, compared file by file). The check fails on 20
figures:

.. code-block:: text

   case         insertion   insertion    skew in   skew lane   lane pins
                via lane    top reg      the top   to top      (early-late)
   func_h SS    845.8       894.3        394.2     345.7       306.9-385.6
   func_h FF    600.4       624.6        302.4     278.2       220.2-283.4
   func_l SS    859.8       893.4        394.5     360.9       335.2-399.9
   func_l FF    611.8       624.0        302.6     290.3       245.1-295.2

   limits: insertion 595 ps, skew 80 ps in a level, 100 ps lane to top (ps)

At SS the earliest core sink of the top is an SRAM clock pin
(``u_collector.g_bank[1].u_sums.u_macro/clk``, 500.1 ps) and the latest a
collector register (``u_collector.s4_base[244]``, 894.3 ps); the top's
registers were balanced to 716.8 ps on the placement estimate (run top-9),
and the routed mean is 722.7 ps. The lane itself reads 161.9 ps of skew at
SS (lane-4, lane-5).

Flat timing (``make check-flat-timing``)
----------------------------------------

OpenSTA with the top's routed netlist and SPEF and the routed lane-5's
netlist and SPEF under each of the eight lane instances (``read_spef
-path``), 516,639 instances, three sessions at a time (``--jobs 3``), about
ten minutes a session. Its first run on the top stopped in every session
(Error 276): the top's SDC sets a global ``lanes`` to the lane cells, which
the script's second read of the parasitics took for its own list of names;
the script keeps its names apart now. The second run:

.. code-block:: text

   mode        corner    setup ps   hold ps  result
   func_h      SS          -372.2     -92.9  FAIL
   func_h      FF          -116.7     -94.9  FAIL
   func_l      SS           107.3     -92.9  FAIL
   func_l      FF           325.2     -94.9  FAIL
   scan_shift  SS          -983.6    -418.7  FAIL
   scan_shift  FF          -697.8    -350.2  FAIL
   flat_timing: FAIL corr_top worst setup -983.6 ps, worst hold -418.7 ps over 6 mode and
   corner sessions, 88 problems

The functional worst paths are those of the final stage's reading: setup
at the code streamer's SRAM write data, hold at a scan hop between two of
those registers. In scan_shift, setup misses at the clock mux's enable
flop (``u_clock_mux.enable_l_stage0`` D) and hold at the bus bridge's core
reset synchroniser (``u_ahb_bridge.core_bridge_reset_n`` RESETN). Among the
88 problems are 17 unconstrained endpoints in each functional session and
33 in scan_shift, and 65 nets without parasitics in func_h.

Whole sign-off run
------------------

``signoff run -j 11 --record signoff/corr_top.toml`` ran on this database
from 06:09 (after a first start at 05:47, stopped when its gate-level
simulation could not read the netlist), beside the own checks above. The
lines it printed:

.. code-block:: text

   PASS  lock, design (14 of 14), bench (10 of 10), coverage (3 of 3), mutants (2 of 2)
   OPEN  size         76,918 cells (at most 54,000), buffers and ties aside
   OPEN  structure    res_data[100], [101], [102], [127] constant; ahb_htrans[0] unread
   FAIL  equiv        6 of 7: only the pending row, which nothing fails under
   FAIL  antenna      0 of 1: only the pending row (the kit has no antenna rules)
   OPEN  crossings    7 of 14: 12 unlisted crossings in each functional mode, 11 in scan_shift;
                      the reset entry finds ahb_hrdata's registers as first stages; three
                      synchroniser entries match nothing
   OPEN  gatesim      0 of 6 (see below)
   FAIL  grid         7 of 8: only the pending row
   OPEN  placement    3 of 4: 520 cells more than 30 um from a tap, 61.83 um at most
   FAIL  rtl          7 of 8: only the pending row; 12 of 77,399 points on 20,000 random cycles
   OPEN  power        5 of 6: the workload runs hclk at 2.442 ns, func_h signs it off at 2.5 ns
   OPEN  ir           0 of 1: the workload's power is not known
   OPEN  electrical   10 of 19: 220 pins over 0.32 ns at SS (92 at TT, 73 at FF), worst the
                      clock mux's enable flops' SETN, 0.579 ns
   FAIL  parasitics   3 of 4: only the pending row
   OPEN  slack        42 of 66: func_h setup -372.2 ps at SS (6,784 of 53,439 endpoints),
                      -212.6 at TT, -116.7 at FF; scan outputs -212.3 ps; hold -92.9 ps at SS,
                      -94.9 ps at FF (2,422 endpoints in func_h, 2,142 in func_l)
   FAIL  corners      14 of 15: only the pending row

The gate-level runs: on the synthesised netlist every test fails from seed
2 and from all-ones with a FIFO overflow reported at turn 0. The bench
starts smp_clk only after the first reset, so the sample domain's
synchronous-reset flops keep their initial values until then, and the core
side's overflow edge detector (``overflow_toggle_seen`` in
``rtl/top/corr_sample_fifo.sv``) has no reset: a toggle left at 1 and
cleared when smp_clk starts reads as an overflow. The same edge would come
from a reset of the sample domain alone after an odd number of overflows.
On the routed netlist the workload failed from seed 1 (the result receiver
followed res_mode's initial value and moved its clock 12 times for 10
switches; bench fixed in commit 7cf384e, the three RTL runs pass, the
gate-level runs not repeated), the resets test from all-ones (the same
overflow), and the review from seed 3 and all-ones at channel 14's first
interval (joined prompt at -10.5 and -14.1 degrees).

The first start had also shown that every gate-level run read a result word
of kind 5 at time 0: the bench's resets began undriven and the result
receiver took words during reset; the bench starts them low and judges the
port out of core reset only since commit 97f75ae.

The run was stopped at 08:30, after 2 hours 21 minutes, while its DRC
windows ran, to end within the working session: routing, drc, lvs, clocks,
sdc, constrained, exceptions, macros, levels, goals and record had not
reported, so the run has no verdict and wrote no record. After it, the
pending rows of the checks that passed were taken out, and the constant
result-word bits and ``ahb_htrans[0]`` were listed under ``[[allow]]`` in
``signoff/corr_top.toml`` with their reasons from ``doc/interface.rst``;
``signoff run --only lock,structure`` then passed both. ``--only
coverage,mutants`` on the bench of commit 7cf384e passed both (3 of 3, 2 of
2).

The repair and global-route scripts that this run used differ from those
of commit d75d2ee in comments only.

Second whole sign-off run
-------------------------

``signoff run -j 11 --record signoff/corr_top.toml`` ran on the same routed
database at commit 8328579 (ahb_hresetn timed as an hclk input, the
crossings listed under the netlist's names, the power workload with hclk at
four clk_h cycles) and ended after 4 hours 15 minutes with SIGNOFF FAIL:
16 checks pass (lock, design, structure, bench, equiv, coverage, mutants,
rtl, grid, parasitics, corners, macros, sdc, constrained, exceptions,
goals), and it wrote 16 figures to ``runs/signoff.csv``.

.. code-block:: text

   FAIL  crossings    15 of 16: core_rst_n reaches the lanes' core_rst_n pins, no flip-flop
   FAIL  power, ir    the power.workload string named no run
   OPEN  gatesim      0 of 6 (FIFO overflow at turn 0; review seed 3, channel 14 at -10.49 deg)
   OPEN  size         76,918 cells against 54,000
   OPEN  placement    520 cells more than 30 um from a tap, 61.83 um at most
   OPEN  routing      4 of 29: the router's 913 violations
   OPEN  drc          3 of 10 on 485 of 2,425 windows (M4.AUX.3 58, M4.S.2 52, M4.S.1 36)
   OPEN  lvs          6 of 7: 110 shorts, no open
   OPEN  slack        48 of 72: func_h setup -372.2 ps SS, -212.6 TT, -116.7 FF; hold -92.9 SS,
                      -94.9 FF; scan_shift setup -983.6 ps, hold -418.7 ps at SS
   OPEN  clocks       21 of 27: port register skew 62.4 ps (40.7 allowed), clock slew 131.4 ps at TT
   OPEN  electrical   220 pins over 0.32 ns at SS, worst 0.579 ns
   OPEN  levels       the lane's run is OPEN

After it, with an entry of scheme ``other`` for the lanes' reset pins and
the workload named ``test=workload,turns=600,aligned +hclk_ratio=4``
(commit after 8328579): ``--only crossings`` passed 17 of 17, and
``--only power,ir`` passed power (301.19 mW) and failed IR: 2.17% on VDD
and 2.10% on VSS against 1.5%, the worst at clock buffers near x 560 to
600 um; with the lane's 0.99% the sum is 3.16% against 3%.

The RTL fixes of ``top_rtl_fixes_held`` (``signoff/pending``) were tried on a
branch: its synthesised netlist passes the workload and resets gate-level
tests, its placement reads -207.6 ps on 1,520 endpoints (run top-8: -297.0
ps on 3,232), and its mutant draw catches 25 of 30, so it is not merged.
