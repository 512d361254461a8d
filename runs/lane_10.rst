Lane run 10: the lane rebuilt with its ECO stage on a new machine
=================================================================

Question
--------

The build folder was empty on a new machine. Does ``make lane-route THREADS=12`` followed by ``make lane-final
lane-views THREADS=8`` repeat runs lane-8 and lane-9, whose ECO ran at 8 threads on a copy of lane-8's routed
database (``runs/lane_8.rst``), and what do the routed lane's insertion delay and skew read?

What ran
--------

``make lane-route THREADS=12`` at commit 9ac189a with ``flow/global_route.tcl`` as committed in 6534cb0, whose
change applies to the top only (19:53 to 20:51), then ``make lane-final lane-views THREADS=8`` (20:51 to
21:45): the ECO stage, the final files, the GDS and the four views. ``signoff run -j 4 --record
signoff/corr_lane.toml`` ran on its files from 21:53 to 22:31, beside the top's runs. ``scripts/clock_tree.tcl``
measured the tree in func_h and func_l at SS and FF and in scan_shift at SS (the lane's ``clock_tree_*.txt``
targets of the Makefile).

Results
-------

.. code-block:: text

   stage                          lane-10                               lane-8 / lane-9
   placement, clk_h setup         -1.3 ps                               -1.3 ps
   global route                   -7.6 / +3.3 ps                        the same
   ECO stage                      141 cells new, moved or resized;      the same
                                  47,569 nets unwired; 2,230 router
                                  violations after six rounds
   final stage, SPEF              setup -52.0 ps on 4 endpoints (TNS    the same
                                  -69.1 ps), hold +2.2 ps
   wall time                      synthesis to 5_route 58 min,          ECO 2 h 5 min beside the top
                                  ECO stage 45 min

The ECO's detailed route took 38 minutes here against lane-9's two hours, which ran beside the top's global
route. The sign-off run wrote the same 16 figures to ``runs/signoff.csv`` as lane-9's, so the file did not
change, and its verdict is the same: SIGNOFF OPEN, 20 checks passing, open on routing, drc, lvs, slack, clocks
and electrical.

The lane's tree on lane-10 (the same database as lane-9's):

.. code-block:: text

   mode and corner      insertion (latest sink)        earliest    mean       skew
   func_h SS            459.4 ps (live_gold[197])      299.0 ps    375.8 ps   160.3 ps
   func_h FF            316.2 ps                       191.3 ps    239.3 ps   124.8 ps
   func_l SS            459.1 ps                       298.4 ps    375.5 ps   160.7 ps
   func_l FF            315.7 ps                       190.7 ps    238.8 ps   125.0 ps
   scan_shift SS        385.2 ps                       235.8 ps    301.6 ps   149.4 ps

Against lane-4's 460.2 and 161.9 ps at SS, the ECO leaves the tree as it was; the skew still misses the
80 ps limit.

The lane's abstract written from ``5_route.odb`` equals the one written from ``final.odb`` byte for byte, so a
top placed on the routed lane's abstract need not be placed again after the lane's ECO.
