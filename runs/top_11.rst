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
