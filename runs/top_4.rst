Top run 4: the frozen RTL placed
================================

This run synthesised and placed the top RTL of the freeze commit ee31f8e
(``make build/corr_top/3_place.odb THREADS=6``), on the abstract and slow
view of the placed lane of run lane-2. Against run 3 it has the collector's
prefix adder and per-bank sum operands, the readout's one-hot select and the
rotator's whole-digit locals, and a top grid whose M5 straps stand 10.8 um
apart (5.4 um before). The abstract's obstructions now cover the lane's
whole outline on each layer, so that it depends on the outline and pins
alone.

Synthesis gave 83,316 cells with the SRAMs and the lane instances. The placed
top has 106,715 instances, 147,027 um2 of cells at 63.8% utilisation.
Placement took 41 minutes on 6 threads.

.. list-table:: Placed timing at SS, derates and 3% uncertainty in
   :header-rows: 1

   * - Mode and clock
     - Run 3 WNS (ps)
     - Run 4 WNS (ps)
     - Run 4 TNS (ps)
     - Failing endpoints
     - Target WNS (ps)
   * - func_h clk_h
     - -95.0
     - -100.6
     - -17,761
     - 512
     - -41
   * - func_h hold, clk_h
     - +29.9
     - +37.7
     - 0
     - 0
     - 0
   * - func_l clk_l
     - not run
     - +412.0
     - 0
     - 0
     - -81
   * - func_h hclk
     - +816.8
     - +796.5
     - 0
     - 0
     -

The sum SRAMs' write data have left the list: the failing endpoints fell
from 1,082 to 512 and the TNS to two thirds. The worst paths now end at the
collector's channel state registers (``state_phase``, ``state_pilot``,
``state_hard``, ``state_pairs``), from the capture slot through its select
decode and the 96-way read tree:

.. code-block:: text

   Startpoint: u_collector.capture_slot[0]$_DFFE_PP_
   Endpoint: u_collector.state_phase[9]$_DFF_P_
      74.5   74.5 v u_collector.capture_slot[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     263.4        v place29617/Y (BUFx6f_ASAP7_75t_SL)    four buffers on the select fan-out
     787.1        v _064466_/Y (OR5x1_ASAP7_75t_SL)       end of the read tree
     867.4        v u_collector.state_phase[9]$_DFF_P_/D
                 -100.6   slack (VIOLATED)

The next group is the code streamer's ``select_slot`` (-75.4 ps). The clk_h
target of -41 ps is missed in a fourth placement; the best figure stays
-95.0 ps of run 3, and what limits it is the channel state read of one cycle
from a registered slot number through a 96-way tree. func_l meets its
target with 412 ps to spare.

Clock tree and repair
---------------------

The stages after placement ran by ``make build/corr_top/4_cts.odb
LANE_VIEW_DB=4_cts.odb THREADS=6``, on the lane's abstract and its slow and
fast views written from lane-3's tree-stage database, whose mean latency at
SS is 367.5 ps. These figures are estimates before routing on both levels.

The tree stage now holds the 15 SRAM clock pins off the net while the tree is
built and then hangs each on the nearest leaf of the register tree, 3.5 to
31.5 um from its buffer (``flow/corr_top_cts.tcl``). The trunks bring the lane
pins to 342.3 ps; the top's registers reached 538.0 ps through the top's mux
and tree, and five ``BUFx4`` on each core clock brought their mean to
676.1 ps against a target of 709.8 ps.

.. list-table:: Timing after the tree and repair, func_h, placement parasitics
   :header-rows: 1

   * - Check
     - Run 3 (ps)
     - Run 4 (ps)
     - Run 4 failing endpoints
   * - clk_h setup at SS
     - -227.2
     - -148.3
     - 2,611
   * - clk_h hold at SS and FF
     - -129.3
     - +3.7
     - 0

Hold is met, where run 3 missed it by 129 ps. The worst setup endpoints are
the scan outputs under their port budget (-148.3 ps at ``scan_out[15]``),
then the collector's ``operation_select`` (-93.1 ps) and the channels'
``found4_pilot`` (-91.1 ps). The repair of every failing endpoint took 80
minutes on 6 threads, and the repair log was overwritten by a second start of
the stage, so the figures above come from the stage's report files.

Global route
------------

Global routing at the lane's stricter reserve (0.3 on M2, 0.2 on M3) was
still removing overflow after 75 minutes and was stopped. It was started again
with the top's reserve on M2 and M3 at 0.1, where run top-3 had routed without
overflow in 13 minutes (``flow/global_route.tcl``), and was still running
when this pass ended. The top has no detailed route, GDS or whole sign-off
run yet.
