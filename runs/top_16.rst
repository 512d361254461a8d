Top run 16: the top rebuilt on a new machine, and a probe of its clock wires
===========================================================================

Question
--------

The build folder was empty on a new machine. Does ``make top-final THREADS=12`` at commit 9faadac repeat run
top-15's figures, and why does the top's ungated register tree (``clk_regs``) read about 224 ps slower on the
global route's estimate than on the placement estimate (run top-15: ``s2_hold_i`` clocked at 601.7 ps against
377.5 ps for the gated hold registers at FF, the cause of the top's hold misses)?

What ran
--------

``make top-final THREADS=12`` at commit 9faadac, after the lane of run lane-8 (``runs/lane_8.rst``), from
19:00. The top's synthesis came from the first start (``make -j 2``), whose lane part was run again. The run
was stopped at 23:51 for the end of the working session, while its global-route stage was still writing
its reports: the stage had written ``5_1_grt.odb`` and its figures below, and make deleted that database
when the stage was stopped, after the guide probe below had read it. ``4_cts.odb`` (the tree and its
repair) is the latest database of this run, drawn in ``runs/corr_top_16_cts.png`` by
``scripts/placement_image.py``. No detailed route, final files or sign-off run of this top exist.

Results
-------

.. code-block:: text

   stage                          top-16                                top-15
   placement, clk_h func_h SS     -219.9 ps on 1,616 endpoints          the same
   hold at placement              +38.9 ps                              the same
   tree: gate delay buffers       1,894 ahead of 892 clock gates        the same
   tree repair, setup / hold      -206.0 / +1.6 ps, 2,012 endpoints     -206.0 / +1.6 ps
   global route                   2,459,377 um, 17.10% of tracks,       the same
                                  no overflow
   global route's estimate        setup -373.9 ps (5,737 endpoints,     the same
                                  TNS -439,178 ps), hold -131.9 ps
                                  (3,065 endpoints)

Every figure through the global route equals top-15's, so the flow repeats on this machine at 12 threads.
The global route and its repairs took 2 hours (21:50 to 23:50), beside the lane's ECO and sign-off runs.

Probe: the clock nets routed alone
----------------------------------

A probe session (not part of the build) read top-16's ``4_1_tree.odb`` with the flow's settings, recorded
every clk_h register clock pin's arrival at SS on the placement estimate, set every net outside the clock
network special so that the global router left it alone, routed the 7,533 clock nets globally (30 s) and
read the arrivals again on that route's estimate:

.. code-block:: text

   24,105 register clock pins   mean 686.5 ps on the placement estimate, 700.3 ps on the clock-only route
   later by                     median 13.4 ps, 90th percentile 19.9 ps, at most 37.2 ps
   clk_regs leaves (8,984)      688.8 -> 699.8 ps
   other leaves (15,121)        685.1 -> 700.5 ps

Routed alone, the clock nets keep the two trees within 1 ps of each other, so the wire model (clock nets at
M5's resistance on the placement estimate) is not what makes ``clk_regs`` slow on the full global route.

Probe: clock guides in the full global route
--------------------------------------------

A second probe wrote the clock-only route's database and compared, net by net, the length of each clock
net's global-route guides there with that in top-16's ``5_1_grt.odb`` (``openroad -python``, guide boxes'
long sides summed):

.. code-block:: text

   7,533 clock nets            298,754 um alone, 323,465 um in the full route (+8%)
   net                         alone     full route   layers of the full route's guides (um)
   clknet_1_1_1_clk_regs        53.6       289.6      M4 75, M5 189, M6 18, M7 5
   clknet_5_7_0_clk_regs        67.3       265.0      M4 43, M5 121, M6 28, M7 69
   clknet_1_0_1_clk_regs        54.7       246.2      M4 22, M5 136, M6 43, M7 13
   clknet_2_3__leaf_...g_channel[58].hold0_clk
                                98.0       396.1      M2 67, M3 35, M6 33, M7 249
   clk_h_trunk_2_e_repeater_1_out
                                84.4       383.0      M4 69, M5 23, M6 44, M7 243

The extra wire sits on a few hundred nets, upper levels of ``clk_regs`` among them, each detoured by 150 to
300 um round the congested M2 to M5 of the collector, while M7 carries only 1.51% of its tracks. That
detour, not the wire model, is the likely cause of the ungated tree's late arrival on the global route
and so of the top's hold misses; the arrival on each detoured net has not yet been read. A next run can
route the clock nets on the nearly empty upper layers (``set_routing_layers -clock``) or give them
non-default rules with reserved tracks; neither has run.
