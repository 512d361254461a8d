Lane runs 8 and 9: the lane rebuilt on a new machine, and a timing ECO on its routed database
=============================================================================================

Question
--------

The build folder was empty on a new machine. Does ``make`` repeat run lane-6's figures at the same thread
count, and does a timing repair on the routed lane's extracted wires, followed by a detailed route of every
net, close the lane's setup and hold misses without the router's stop at DRT-1231 that ended the earlier ECO
trials (``runs/lane_4.rst``, ``runs/lane_5.rst``)?

What ran
--------

Run lane-8 is the lane part of ``make top-final THREADS=12`` at commit 9faadac, in an empty build folder. A
first start with ``make -j 2 top-final`` ran the lane's synthesis, floorplan and placement twice at once in
one folder: the top's floorplan stamp builds the lane's abstract in a make of its own, while the outer make
was building the same lane files for the top's later stages, and the inner placement failed. The folder was
emptied and the run started again without ``-j``. The README now says to run the back-end targets without
``-j``.

Run lane-9 is ``flow/eco.tcl`` of this record's commit on a copy of lane-8's ``5_route.odb`` (8 threads, a
build folder of its own), then ``flow/final.tcl`` on its database (``FINAL_SOURCE=5_3_eco.odb``, 8 threads),
``flow/gds.sh`` and ``signoff run -j 4 --record signoff/corr_lane.toml``, in a checkout of 9faadac with the
changed ``flow/eco.tcl``, ``flow/final.tcl`` and ``Makefile`` of this commit. The ECO extracts the routed
wires, repairs slew, setup (margin 5 ps) and hold (margin 6 ps) on them, legalises only the new and resized
cells, takes the wires off all 47,569 signal and clock nets and routes them again in detail on the global
route's guides, for the route stage's six rounds.

Results
-------

Lane-8 repeats lane-6 at every stage: placement -1.3 ps, tree repair +10.9 / +6.0 ps, global route -7.6 /
+3.3 ps, and after the detailed route 2,324 violations and, on the SPEF, setup -64.2 ps on 255 endpoints
(TNS -2,166.5 ps) and hold -9.0 ps on 6 endpoints in the final stage's report.

Lane-9's repair read -64.2 ps of setup and -9.5 ps of hold on the extracted wires; it inserted 21 buffers
for slew and 63 for hold and resized 61 cells (141 cells new, moved or resized, 84 more cells in all). Its
setup repair ended at +5.9 ps, but OpenROAD warned EST-0027 (no estimated parasitics) before the hold repair:
the changed nets were timed without wires, so that figure is optimistic. The detailed route passed every
round without DRT-1231:

.. code-block:: text

   detailed route          lane-9 (ECO, 8 threads)   lane-8 (route stage, 12 threads)
   pass 0                  36,234 violations          35,088
   round 3                  6,693                      6,915
   round 6                  2,230                      2,324
   wall time               ECO 2 h 5 min (20:17 to    route stage 51 minutes
                           22:22), beside the top

   final stage, SPEF       lane-9                     lane-8
   setup func_h clk_h      -52.0 ps, 4 endpoints      -64.2 ps, 255 endpoints
                           (TNS -69.1 ps)             (TNS -2,166.5 ps)
   hold func_h clk_h       +2.2 ps                    -9.0 ps, 6 endpoints
   cells, utilisation      49,587, 64.60%             49,503, 64.55%

The worst setup endpoint is again a slot clock gate's enable (``s3_slot[0]`` to ``u_taps.g_slot[0].u_gate``),
which the repair had mended on the old wires: the new route of that enable net reads slower than the repair
assumed. The other three misses are ``u_code.s2_gold_next[28]`` (-11.3 ps), ``u_taps.g_slot[4].u_gate``
(-4.6 ps) and ``u_code.s2_gold_next[14]`` (-1.2 ps).

Whole sign-off run of lane-9
----------------------------

``signoff run -j 4 --record signoff/corr_lane.toml`` on lane-9's files ran from 22:25 to 23:14 (49 minutes,
beside the top's global route) and ended SIGNOFF OPEN with 20 checks passing and the same six open as on
lane-4 to lane-6. It wrote the lane's rows of ``runs/signoff.csv``.

.. code-block:: text

   check        lane-9                                          lane-4 to lane-6
   slack        53 of 54; setup func_h SS -52.0 ps, 4 of       setup -64.2 ps on 255 endpoints;
                27,175 endpoints (-69.1 ps in all); hold met    hold -9.5 ps at FF in every mode
                in every mode and corner (+3.5 ps worst)
   routing      4 of 27; 2,170 violations listed                2,287
   lvs          6 of 7; 218 shorts, no open                     192 shorts
   drc          3 of 8; 64 markers in 36 sampled windows        35 markers
                (M4.S.2 30, M4.AUX.3 10, V4 10, M4.S.1 8,
                M5.S.2 6)
   clocks       12 of 15; clock slew 229.4 ps at TT, 486 of     226.0 ps, 492 pins
                13,488 pins over 60 ps
   electrical   10 of 19; 212 pins over 0.32 ns at SS, the      267 pins, worst 0.459 ns
                worst 0.707 ns at _47714_/A; 103 at TT, 99 FF
   ir           0.99% on VDD, 0.76% on VSS                      0.99%, 0.76%
   power        22.69 mW                                        22.66 mW
   gatesim, equiv, bench, coverage, mutants and the rest pass

The ECO removed the hold miss and all but four setup misses, but the worst pin slew got worse (0.707 ns
against 0.459 ns) on fewer pins; that pin's net has not been traced. The routing, LVS and DRC counts move
within the spread of one detailed route of the same region.

Decision
--------

The ECO becomes a stage of the lane's build (``make lane-eco``, ``build/corr_lane/5_3_eco.odb``), and the
lane's final stage reads its database. The top's stages take the lane's views from that final database, so
the next top build starts from its tree stage. Lane-9 ran at 8 threads; the build passes THREADS to the stage, and the
detailed route repeats only at a fixed thread count, so a build at another count can route differently.
A second round of the same ECO, on lane-9's own extraction, is the next step for the four setup misses;
it has not run.

``runs/corr_lane_9_route.png`` is lane-9's final database drawn by ``scripts/placement_image.py``.
