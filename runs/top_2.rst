Top run 2: the collector's capture stage and the SRAMs at the centre
====================================================================

This run placed the top RTL of commit 5cd560a on the lane views of run
lane-1, after three RTL changes that run 1 called for (the collector's plain
capture register a lane with its arbitration a cycle later, a copy of the sum
controls for each bank, and the cfg bridge and code streamer capturing lane
transfers at the centre) and one floorplan change (the sum and code SRAMs
moved from the die's ends to flank the pins at the south centre, beside the
collector and the code streamer). The decoder's pending pairs were in too.

The placement step, started by hand outside make, was stopped during
repair_design after global placement. It was resumed from
the saved ``3_1_global.odb`` by the rest of ``flow/place.tcl`` (scan
stitching, port buffers, repair_design, repair_timing on the worst path,
legalisation and the reports), unchanged.

Synthesis gave 81,470 cells for the top's own logic with the 15 SRAMs and the
eight lane instances, against 76,566 in run 1. Global placement ended at an
overflow of 0.099, and the placed utilisation is 63.7%.

.. list-table:: Placed timing at SS, derates and 3% uncertainty in
   :header-rows: 1

   * - Mode
     - Clock
     - Run 1 WNS (ps)
     - Run 2 WNS (ps)
     - Run 2 TNS (ps)
     - Failing endpoints
     - Target WNS (ps)
   * - func_h
     - clk_h
     - -445.8
     - -175.0
     - -79,275
     - 1,291
     - -41
   * - func_l
     - clk_l
     - +344.3
     - +370.0
     - 0
     - 0
     - -81

Hold with ideal clocks is +37.4 ps at the worst endpoint. The paths into the
sum SRAMs and from the staging flops no longer lead the list. The worst
(-175.0 ps) now runs from ``u_collector.join_channel[6]`` through a channel
equality compare, the select that it forms, and the 96-way AND-OR read of the
channel state into ``u_collector.state_phase[9]``:

.. code-block:: text

   Startpoint: u_collector.join_channel[6]$_SDFF_PN0_
   Endpoint: u_collector.state_phase[9]$_DFF_P_
      216.0 v _059712_/Y (XOR2x2_ASAP7_75t_SL)     compare
      463.6 v _060032_/Y (AND3x4_ASAP7_75t_SL)      select
      942.3 v u_collector.state_phase[9]$_DFF_P_/D  read tree
                            -175.0   slack (VIOLATED)

The other leading group is ``u_code_streamer.bank_address``, down to
-166 ps. Both are RTL structure: the collector must register its one-hot read
select before the read tree, as it already does for the lanes' words, and the
streamer must register its bank address per SRAM pair after the grant. The
``func_h`` target is missed in this run, and the RTL changes are the next
step.
