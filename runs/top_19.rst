Top run 19: the repaired top with its clock gates split by their registers' places
====================================================================================

Question
--------

Run top-18 routed the repaired RTL with later clocks, more hold misses and more clock slew than run top-15 had on
the RTL before the repair (``runs/top_18.rst``). What detours the collector's gated clock branches, and does a
tree that splits each clock gate by its registers' places, with the top's clock nets allowed on M2 and M3,
recover the clock, hold and pulse-width figures on the same placement?

What ran
--------

* Probes on run top-18's files (OpenROAD sessions outside the build, four threads): the routed length of
  every clock net of the routed top against its pin box (``odb`` in ``openroad -python``), the places of each
  collector channel's registers on the tree-stage database, and two global routes of top-18's tree-stage
  database with overflow allowed, one with the flow's clock layers (M4 to M7) and one with M2 to M7, each
  read at SS on the global route's estimate.
* Commit 19f53db: ``flow/corr_top_gate_split.tcl`` splits the top's clock gates before the tree builder, and
  ``flow/global_route.tcl`` lets the top's clock nets take M2 to M7.
* ``make top-final THREADS=12`` from 10:07 on top-18's placement (``3_place.odb`` of commit d8f5c2a's flow,
  unchanged) and lane-10's views: tree 10:07 to 10:17, repair on the tree to 10:29, global route and its
  repairs to 10:56, then detailed route, final files and GDS.
* ``signoff run signoff/corr_lane.toml --record -j 4`` (whole run, default folder) on lane-10 from 10:07,
  beside the tree stages, in 32 minutes.

Results
-------

Cause
~~~~~

On top-18's routed top, 58 of its 7,200 clock nets were routed more than twice their pin box plus 20 um, all
in the collector's strip at x 345 to 410 um: ``clknet_leaf_6_clk`` 251.5 um on a box of 50.2 um, the branch
nets below the channels' ``u_gate_hold1`` gates 150 to 280 um on boxes of 40 to 140 um. Each channel's 32
hold1 registers lay at x 281 to 466 um and its 32 hold0 registers at x 285 to 418 um (channels 7, 21, 27 and
50 read alike), across the code SRAM columns at x 325 to 342 and 366 to 382 um and the sum SRAM column at x
384 to 401 um, which block M1 to M4. One gate at the centre of such a spread, with a tree below it, sends
its branches across the SRAMs, and the global route then detours them round the columns.

Global route of top-18's tree-stage database, 50 congestion iterations with overflow allowed, four threads,
at SS on the global route's estimate before any repair:

.. code-block:: text

   clock layers          overflow    hold, clk_h        setup       latest clock pin    worst clock slew
   M4 to M7 (the flow)   none        -232.1 ps          -477.4 ps   1,149.1 ps          544.1 ps (362 > 150)
   M2 to M7              none        -166.7 ps          -435.4 ps   1,150.4 ps          557.4 ps (334 > 150)

The layers alone leave the late branches late, so the tree itself was changed as well.

Tree and global route
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   stage, clk_h func_h at SS          top-19                          top-18
   gate split                         510 of 898 gates split,
                                      2,630 copies (3,528 gates)
   tree repair, setup / hold          -303.5 / +1.4 ps,               -295.0 / +2.2 ps
                                      5,743 hold buffers
   global route                       no overflow after 9 extra       no overflow after 13 extra
                                      iterations, 6 min 21 s,         iterations, 13 min 56 s,
                                      2,306,513 um                    2,453,339 um
   global route's estimate, setup     -234.0 ps (5,257 endpoints)     -313.6 ps (3,965)
   global route's estimate, hold      -95.7 ps (1,996 endpoints)      -237.7 ps (2,238)
   smp_clk hold, global route         -91.4 ps (27 endpoints)
   cells, area, utilisation           135,731, 152,494 um2, 66.2%     (routed) 122,274, 149,594 um2,
                                                                      64.9%

Routed top
~~~~~~~~~~

Detailed route (12 threads, 51 minutes) left 793 violations after its three rounds: 77,398 after the first
pass, then 16,112, 12,253 and 793 (top-18: 84,645, 25,277, 20,781 and 7,386). By type in ``5_route_drc.rpt``:
Lef58EolKeepOut 318, Metal Spacing 141, Short 136, Recheck 96, Lef58SpacingEndOfLine 63,
Lef58CutSpacingTable 32, Cut Short 7. The final stage's reading on the extracted SPEF (the flow's sessions
load SS and FF together):

.. code-block:: text

   clk_h, func_h                      top-19                          top-18              top-15
   setup at SS                        -249.9 ps (5,382 endpoints)     -390.8 ps (4,772)   -405.2 ps
   hold                               -92.3 ps (2,225 endpoints)      -274.5 ps (2,537)   -137.2 ps
   smp_clk hold                       -100.0 ps (27 endpoints)        -84.1 ps (25)       -20.6 ps (2)
   cells, area, utilisation           135,731, 152,494 um2, 66.2%     122,274, 149,594    121,467, 149,294
                                                                      um2, 64.9%          um2, 64.8%

``runs/corr_top_19_route.png`` draws the routed database by ``scripts/placement_image.py``.

Clock tree
~~~~~~~~~~

``make check-clock-tree THREADS=2`` on the routed top and lane-10's reports fails on 20 figures, as on top-18:

.. code-block:: text

   func_h                                SS          FF          limit     top-18 at SS   top-15 at SS
   lane's own skew                       160.3 ps    124.8 ps    80 ps     160.3 ps       161.9 ps
   top: insertion to a top register      927.0       644.3       595       1,174.0        949.3
   top: insertion through a lane         846.0       607.6       595       859.5          1,006.2
   top: skew within the top              341.3       267.7       80        604.8          382.9
   top: skew between lane and top        307.3       231.0       100       560.1          439.7
   top registers' mean arrival           730.8       480.1                 760.1

func_l reads 924.9 and 861.6 ps at SS and 643.1 and 625.8 ps at FF, with skews within 11 ps of func_h's
(341.6, 296.7, 267.8 and 250.5 ps). top-18's FF figures were 871.9, 620.2, 502.4 and 446.9 ps. The latest sink
at every corner is now ``u_viterbi.u_engine.g_butterfly[2].u_butterfly.metric_odd[6]``, one of two registers
behind the copy ``u_viterbi.u_engine.u_gate_row.u_icg_split2``, which already read 875.9 ps at SS on the tree
stage's placement estimate after the balance buffers, 183 ps after the ungated registers (a probe on the tree
stage's database); the earliest is ``g_lane[1].u_stage/dump_i[3]``. No collector register is the latest any
more.

Result port
~~~~~~~~~~~

``make result-port THREADS=2`` (``scripts/result_port.tcl``, one session a mode and corner, on the extracted
SPEF) reads the clock at the 126 result port registers (4 of the 130 result outputs are constant):

.. code-block:: text

   mode, corner     earliest    mean        latest      from res_ready: setup      hold
   func_h SS        731.7 ps    752.8 ps    777.0 ps    -100.6 ps                  +106.1 ps
   func_h FF        483.2       502.8       525.2       +116.8                     +25.5
   func_l SS        729.6       750.7       774.9       +363.2                     +105.8
   func_l FF        482.0       501.7       524.0       +580.8                     +25.4

The same script on top-18's routed top read func_h at SS: mean 837.4 ps (739.5 to 863.7), setup +10.9 ps and
hold -31.0 ps from ``res_ready``. On top-19 the path from ``res_ready`` misses its 326 ps budget at SS by
100.6 ps: it passes two hold buffers that the repair at the tree put on the input (``hold43727`` and
``hold43857``, 89.6 ps together), the shared ``OA21x2`` (77.1 ps, fanout 14) and its ``BUFx5`` (60.3 ps,
fanout 51), then an ``OA211x2`` that reads 173.4 ps into ``res_data[23]``, whose clock arrives at 645.7 ps
against the 723.6 ps of the pin that the input delay is referenced to. Where top-18 missed hold from
``res_ready`` at SS by 31.0 ps, top-19 meets it (+106.1 ps at SS, +25.5 ps at FF) through those buffers, and
the setup pays for it.

smp_clk hold
~~~~~~~~~~~~

The 27 smp_clk hold misses are the sample FIFO's input registers (``u_sample_fifo.input_word[*]``) from
``smp_data``. On top-19's SPEF at FF (an OpenSTA session, one corner) the worst reads -101.1 ps: the input
delay is referenced to 250.7 ps, the data arrives 83.5 ps later through ``wire26113``, and the register's
clock arrives at 421.4 ps, of which 138.2 ps is the leaf buffer ``clkbuf_leaf_68_smp_clock`` behind a
``BUFx16f`` repeater (``wire42737``) that drives 48.0 fF. The long leaf wire of the sample domain's tree is
slower routed than the placement estimate that the hold repair read.

Flat timing
~~~~~~~~~~~

``make check-flat-timing`` on the routed top with eight lane-10 lanes ran beside the sign-off run (two
OpenSTA sessions of about 8 GB at a time, started with an out-of-memory score that gives them up first) and
fails in about 45 minutes with 76 problems:

.. code-block:: text

   mode        corner    setup ps   hold ps     worst hold at
   func_h      SS          -249.9     -87.5     u_sample_fifo.input_word[4] from smp_data[4]
   func_h      FF           -13.7     -90.4     the same
   func_l      SS           103.5     -87.5     the same
   func_l      FF           300.9     -90.4     the same
   scan_shift  SS           128.5     -89.2     the same
   scan_shift  FF           312.1     -90.4     u_collector.g_bank[2].u_sums.u_macro/wd_in[59]

top-18 read setup -390.8 ps and hold -236.2 ps at SS and -280.8 ps at FF, top-15 -405.2 and -136.5 ps.

Sign-off
--------

``signoff run signoff/corr_top.toml --record -j 8`` ran from 11:58 on the routed top (whole run, default
folder), beside ``make check-clock-tree`` and ``make result-port`` at two threads and, from 12:58,
``make check-flat-timing``, and ended at 15:04 (3 hours 6 minutes) SIGNOFF OPEN: 20 checks pass, and
gatesim, size, routing, drc, lvs, slack, clocks, electrical and levels are open. It wrote 17 top figures to
``runs/signoff.csv`` (setup -0.24992 ns, hold -0.11582 ns, the worst being scan_shift at SS, 201,249 timed
endpoints, 313.88 mW). The IR-drop check passed at 1.355% on VDD and 1.321% on VSS, against 1.5%.

.. code-block:: text

   check        top-19 (whole run)                                    top-18 (--only runs)
   lock, design, structure, equiv, bench, coverage, rtl, mutants, crossings, grid, placement, power,
   macros, parasitics, corners, ir
                pass (equiv 6 of 6 with the split gates; crossings    pass (placement, grid,
                17 of 17; ir 2 of 2)                                  power, ir, macros: no
                                                                      result)
   size         open: 79,215 of the top's own cells against 54,000    the same
   gatesim      open, 4 of 6: the review run from seed 3 fails on     the same
                both netlists, as at RTL
   slack        open, 55 of 72: func_h setup -249.9 ps at SS (5,384   49 of 72: -390.8 ps;
                of 57,259 endpoints, transfer_hold to cfg_valid[1]),  hold -236.2 ps at SS,
                -57.7 ps at TT (154), met at FF; scan_out[1] output   -280.8 ps at FF; pulse
                setup -175.5 ps at SS; hold -87.5 ps at SS (98        width -256.8 ps on 163
                endpoints), -84.6 ps at TT, -90.4 ps at FF (2,053     pins
                in func_h, 2,244 in func_l), from smp_data[4] to
                the sample FIFO; in scan_shift hold -115.8 ps at
                SS and removal -83.0 ps at FF at the bus bridge's
                core reset synchroniser
   electrical   open, 10 of 19: 2,880 pins over 0.32 ns at SS,        758, 362, 350 pins,
                2,409 at TT, 2,399 at FF; worst 5.151 ns at the       worst 0.613 ns
                split gate copies' test-enable pins (SE)
   lvs          open, 6 of 7: 68 shorts, no open                      no result (top-15: 271)
   drc          open, 3 of 10 rules: 88 markers in 485 of 2,425      1,177 markers
                windows (M4.AUX.3 28, M4.S.2 26, M4.S.1 22, V3.S.2
                6, M5.S.2 4, V4.S.1-2-3 1, V5.S.1-2-3 1), at x 378
                to 464 um
   clocks       open, 21 of 27: port registers' skew 67.5 ps at SS    97.5 ps (126 over);
                against 40.7 ps (17 of 135 over, a Viterbi metric     582.6 ps at TT on
                register the latest), 60.9 ps at TT, 57.7 ps at FF;   2,560 pins
                clock slew 148.3 ps at TT on 21 of 25,377 pins
   sdc, constrained, exceptions
                pass                                                  pass
   routing      open, 4 of 26: 697 violations in the routed database  no result
                (end-of-line keep-outs, spacing and shorts on M2 to
                M5, cut spacing on V2 to V5), 127 shorts traced
   levels       open: the lane's whole run in the default folder      open
                says SIGNOFF OPEN
   goals        pass                                                  pass

The electrical misses come from the gate split: each copy takes its gate's test-enable net, and the repairs
after the split left those nets as they were. An odb session on the routed database found the ICGs' 3,536 SE
pins on 127 buffered nets laid at placement, up to 214 pins on 1.1 mm of wire behind one BUFx16f.

Notes
-----

* ``flow/global_route.tcl`` is an input of both levels' global-route stamps, and its change here is in the
  top's branch only: the lane's stamp was written again and lane-10's routed files and views dated again by
  hand at 10:06, so that make took up the top at its tree stage. Lane-10's files were made with the lane's
  branch of that script as it stands. Commit 6b754a1 changes a comment of ``flow/lane_gate_split.tcl``, an
  input of the top's tree-stage stamp; top-19's files were dated again after that stamp in the same way.
* The lane's whole run in the default folder repeats lane-10's whole run: SIGNOFF OPEN on routing, drc, lvs,
  slack, clocks and electrical, 20 checks passing, and the same figures in ``runs/signoff.csv``.
* CI (``.ci/run`` on a clean clone of commit 19f53db with an empty ``HOME``) passed in about 46 minutes at
  10:57 to 11:43, beside the detailed route.
* The probes' scripts ran outside the repository and are not kept; the figures above name what each read.

Open
----

* The split gates' test-enable nets: repair them (``repair_design`` with the test enable freed, as
  ``free_scan_enable`` frees ``scan_en``) after the split in the tree stage.
* Hold from ``smp_data`` and setup from ``res_ready``: a repair on the routed wires (the lane's ECO stage,
  ``flow/eco.tcl``, has not run at the top), or margins at the tree stage for the sample domain's inputs.
* The latest sink is the Viterbi row gate's copy ``u_icg_split2`` with two registers, already late on the
  tree stage's estimate: the balance of ``flow/corr_top_gates.tcl`` brings early gates to the ungated
  registers, and nothing brings a late copy forward.
