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
