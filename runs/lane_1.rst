Lane run 1: synthesis and placement with TAPS of 4
==================================================

This run built the lane from the RTL with ``TAPS`` = 4 and the registered
read-mux selects (``corr_lane_select_register``), by ``make lane``. A second
build of the same RTL, after a change to the synthesis script that touches
only black-box instances, gave every figure below again to the last digit.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 43,358 (2,494 buffers and ties)
   * - Flops
     - 13,488 (13,482 scanned, 2 on the raw clk_h, 4 with asynchronous reset)
   * - Cell area
     - 6,704 um2 before scan, 7,687 um2 with scan flops
   * - Threshold mix
     - 13,873 LVT, 23,986 RVT, 5,499 SLVT (12.7%)

The planned size is 26,000 cells and the ceiling 52,000, so the netlist is
1.67 times the plan and within the ceiling.

Floorplan and placement
-----------------------

The core came out at 109.242 x 121.500 um (58.0%) in a die of
111.402 x 123.660 um. The two chains hold 6,741 flops each. The placed
utilisation is 59.6%, after 244 port buffers and about 920 repair buffers.

.. list-table:: Placed timing at SS, derates and 3% uncertainty in
   :header-rows: 1

   * - Mode
     - Clock
     - WNS (ps)
     - TNS (ps)
     - Target WNS (ps)
   * - func_h
     - clk_h
     - -1.3
     - -1.3
     - -41
   * - func_l
     - clk_l
     - +477.7
     - 0
     - -81

Two endpoints miss in ``func_h``, both in the carrier increment. The worst
path starts at the registered read select ``u_state.u_read.g_group[1].u_odd``
and runs through the state read mux and the increment adder (19 cells) to
``u_carrier.s2_increment[26]``. Hold before the clock tree (ideal clocks)
is +11.8 ps.

``scripts/check_floorplan.py`` passed all 13 items on this database.
