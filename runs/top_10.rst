Top run 10: hold repair after the tree with a 70 ps margin, on the placement estimate
=====================================================================================

This run took run top-9's tree (``4_1_tree.odb`` of the flow of commit
afe639c, copied to a folder of its own) through ``flow/cts_repair.tcl`` with
two changes: both levels repair on the placement estimate instead of the
top's global route, and the top's hold repair takes a margin of 70 ps, the
size of the shift between the two estimates at the worst scan hop of run
top-9 (-62.2 ps on the placement estimate, -131.2 ps on the global route).
It ran on 7 threads from 03:01, beside run top-11, which differs only in a
hold margin of 6 ps.

.. code-block:: text

   slew repair      121 buffers in 59 nets, 36 cells resized
   setup            5,859 endpoints, -340.5 ps (scan_out[1]); after the worst path's repair -283.7 ps,
                    5,400 endpoints (u_collector.u_channels.ready[87] D)
   hold             41,824 endpoints under the 70 ps margin; real worst -103.7 ps
                    (u_collector.u_channels.g_channel[52].hold0_stored[28] SE)
   hold repair      23,464 buffers, worst -49.2 ps (u_collector.s4_base[216] SI), then
                    [ERROR RSZ-0060] Max buffer count reached.

The stage stopped with the error and wrote no database. A margin of that
size reaches most of the core's short paths, not only the scan hops that
the global route moves, and runs into the cap of 20% more instances. The
committed flow keeps the margin of 6 ps at the tree stage (run top-11).
