Top run 1: first placement on the lane's abstract
=================================================

This run placed the top on the lane views of run 1 (``corr_lane.lef`` and
the SS Liberty from the placed lane, ideal clocks), with the SRAMs in two
groups at the die's west and east ends. Global placement was timing-driven.
The step then stitched the chains, buffered the ports, ran repair_design and
legalised. repair_timing was left out of this run, because a full run with
it had not finished after 30 minutes on this netlist. The figures are
therefore the placer's and repair_design's alone.

Synthesis
---------

The top's own logic came to 76,566 cells, counting the 15 SRAMs and the eight
lane instances, of which about 6,100 are buffers and ties. The collector
holds 17,081 of the top's flops. The planned size is 18,000 cells and the
ceiling 36,000, so the synthesised netlist may hold 54,000 and holds about
70,500 without buffers and ties. The ``size`` check will fail until the
collector shrinks.

The staging registers (``corr_lane_stage``) are kept as modules of their own
in synthesis. Flat synthesis otherwise merged the eight copies of every
broadcast register into one flop, which would have driven all eight lanes
from one place.

Placement
---------

The die is 962.334 x 240.840 um. 1,872 staging flops (234 a lane) started
under their lane pins and stayed within 15 um of them. The four chains hold
5,754 or 5,755 flops. ``scripts/check_floorplan.py`` passed all 23 items.

.. list-table:: Placed timing at SS, derates and 3% uncertainty in
   :header-rows: 1

   * - Mode
     - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Target WNS (ps)
   * - func_h
     - clk_h
     - -445.8
     - -154,464
     - 1,006
     - -41
   * - func_l
     - clk_l
     - +344.3
     - 0
     - 0
     - -81

Of the 633 endpoints below -41 ps in ``func_h``, by start and end:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - From
     - To
   * - 215
     - ``u_collector.s4_clear``
     - write data of the sum SRAMs (``u_collector.g_bank[k].u_sums``)
   * - 96, 26, 26 and 30 more
     - staging flops (``g_lane[k].u_stage``)
     - collector input stage (``u_collector.s0_select``, ``s0_q``, ``s0_i``)
   * - 64
     - ``u_viterbi.trace_busy``
     - ``u_viterbi.u_engine.decisions``
   * - 32
     - ``u_cfg_bridge.address``
     - ``target_read_data``
   * - about 80
     - ``u_secondary_sync.u_engine`` registers
     - sync metrics and results
   * - about 20
     - ``u_code_streamer.pointer``
     - code read registers

The worst path (-445.8 ps) ends at ``u_collector.g_bank[3].u_sums.u_macro``
pin ``wd_in[22]``. ``s4_clear`` fans out to the write data of all four sum
SRAMs, which this floorplan put about 570 um apart, while the collector sat at
the centre (its cells span x = 360 to 685 um). The paths into the collector's
first stage begin at staging flops up to about 450 um away and pass an
arbitration of eight lanes (about ten cells) in the same cycle, so they miss
by up to 500 ps at any placement. These two kinds are RTL structure: the
collector needs a register at its input before the arbitration, and a copy
of ``s4_clear`` for each bank.

The floorplan part of the first kind is fixed for run 2: the sum and code
SRAMs now flank the pins at the south centre, next to the collector and the
code streamer, instead of sitting at the ends of the die.
