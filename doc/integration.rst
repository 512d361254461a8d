=================
Integration notes
=================

Cluj-CORR is delivered as one hardened block, ``corr_top``, which contains
eight hardened ``corr_lane`` partitions and 15 SRAM macros. You place it as a
macro in the chip with its 4:1 outline between the RF front end (north edge)
and the navigation processor (south edge). The short edges carry no pins.


Views
=====

The hand-off holds the following views of ``corr_top``. The same views of
``corr_lane`` are built too, because the top's flow reads them, but you need
them only to run the block's own timing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Final layout, with the eight lanes and the 15 SRAMs
   * - LEF
     - Abstract with pins, obstructions on the routed layers (M1 to M7) and
       the M7 supply pins
   * - Liberty
     - Timing model at SS, TT and FF, written from a constraint set that keeps
       the arcs of every clock and names no driving cell
   * - Netlist
     - Final Verilog netlist, with the lanes and SRAMs as instances
   * - SPEF
     - Extracted parasitics of the top level and of each lane
   * - SDC
     - ``sdc/corr_top_func_h.sdc``, ``sdc/corr_top_func_l.sdc`` and
       ``sdc/corr_top_scan_shift.sdc``, with the port budgets below

The Makefile builds the views from a clean checkout. ``make lane-final`` and
``make top-final`` route and extract each level and write its GDS, netlist,
DEF and SPEF, and ``make lane-views`` writes the lane's LEF and its Liberty at
SS, TT and FF from the routed lane, which the top's flow reads. The top's own
LEF and Liberty are not built yet. Routed timing figures are read from the
extracted SPEF.

Figures that rest on the SRAM macros' Liberty views are estimates, because
those views are typical only and carry a 10% derate in the block's timing.


Constraints by mode
===================

The block has three modes, and each has its own SDC for ``corr_top`` and for
``corr_lane``. The Liberty views are written once for all modes, from a
constraint set that keeps the arcs of every clock, so your chip SDC selects
the mode by its case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - Core clock
     - Case analysis
     - Active clocks
   * - ``func_h``
     - ``clk_h``, 1,227.6 MHz
     - ``clk_sel`` = 0 in all nine muxes, ``scan_mode`` = 0
     - ``clk_h``, ``smp_clk`` (102.3 MHz), ``hclk``
   * - ``func_l``
     - ``clk_l``, 613.8 MHz
     - ``clk_sel`` = 1 in all nine muxes, ``scan_mode`` = 0
     - ``clk_l``, ``smp_clk`` (51.15 MHz), ``hclk``
   * - ``scan_shift``
     - ``scan_clk``, 100 MHz
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk``

No generated clock is defined at a clock mux. Case analysis on the mux cells
passes exactly one master clock, so every register in a mode is timed on a
clock named in the table. Your chip-level SDC must use the same clock names as
the block's ports (``clk_h``, ``clk_l``, ``scan_clk``, ``smp_clk`` and
``hclk``) and set the same case values, or the block's Liberty arcs of the
other mode will be timed.

The port budgets of the block are the following. A budget is the delay outside
the block, as a share of the clock period or in picoseconds, and you must meet
it at the chip level.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode H
     - Mode L
   * - ``smp_data``, ``smp_rate`` (input)
     - ``smp_clk``
     - 4.40 ns (45% of 9.775 ns)
     - 8.80 ns (45% of 19.55 ns)
   * - ``ahb_*`` inputs and outputs
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - ``res_data``, ``res_valid``, ``res_mode`` (output)
     - core
     - 367 ps
     - 734 ps
   * - ``res_ready`` (input)
     - core
     - 326 ps
     - 652 ps
   * - every other clocked port, scan included
     - its clock
     - 40% of the period
     - 40% of the period

Setup uncertainty is 3% of each period (24.4 ps on ``clk_h``) and hold
uncertainty 8 ps. The block is timed at SS (0.63 V, 100 C) for setup and at SS
and FF for hold, with 5% early and late on-chip variation derates.


Result stream receiver clock
============================

The ``res_*`` ports run on the block's core clock and are timed against the
mean clock arrival at the block's result port registers, not against the clock
pins. The clock reaches those registers through the block's clock trunk and
the top's own mux. The budget for that delay is 550 ps, most of a cycle in
mode H. On the routed top of run ``top-19`` (``runs/top_19.rst``), read by
``make result-port`` on its extracted SPEF, the clock reaches the 126 result
port registers (4 of the 130 result outputs are constant) at these times from
the block's clock pin:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Earliest
     - Mean
     - Latest
   * - H at SS
     - 731.7 ps
     - 752.8 ps
     - 777.0 ps
   * - H at FF
     - 483.2 ps
     - 502.8 ps
     - 525.2 ps
   * - L at SS
     - 729.6 ps
     - 750.7 ps
     - 774.9 ps
   * - L at FF
     - 482.0 ps
     - 501.7 ps
     - 524.0 ps

These exceed the 550 ps budget at SS. Against the pin, the 367 ps output
budget could not be met.

You must therefore clock the receiver of ``res_*`` with a clock whose arrival
at the receiver's registers matches the block's insertion delay to its result
port registers, in each mode and at each corner. The block's own Liberty
views, which are to carry that latency in the clock-to-output arcs of the
result ports, are not yet built (``signoff/pending``, ``top_views``): until
they are, take the table above. Take the
receiver's clock from the same PLL output that drives the block's clock pin,
and balance the receiver's tree so that its registers see the clock as late as
the block's result registers do. Any difference between the two latencies adds
directly to the 367 ps and 326 ps budgets.

The receiver follows ``res_mode``: 0 means the words are sent on ``clk_h`` and
1 on ``clk_l``. ``res_mode`` changes only while ``res_valid`` is held low, and
the block keeps ``res_valid`` low and ignores ``res_ready`` for 32 cycles of
the new clock after ``res_mode`` changes. The receiver must have moved its own
clock to the one that ``res_mode`` names within those 32 cycles, and its clock
switch must itself be glitch-free.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Frequency
     - Requirement
   * - ``clk_h``
     - south centre
     - 1,227.6 MHz
     - PLL A, 120 times the 10.23 MHz reference
   * - ``clk_l``
     - south centre
     - 613.8 MHz
     - PLL B, from the same reference, asynchronous to ``clk_h``
   * - ``scan_clk``
     - south centre
     - 100 MHz
     - tester clock, used only when ``scan_mode`` is 1
   * - ``smp_clk``
     - north centre
     - 102.3 MHz (H), 51.15 MHz (L)
     - front-end sample clock, derived from the same 10.23 MHz reference
   * - ``hclk``
     - south
     - 400 MHz
     - fabric clock, asynchronous

The front end and both PLLs must be derived from one 10.23 MHz reference. The
block assumes that the sample rate equals the wheel rate exactly (12 core
cycles a sample in both modes) and corrects only the samples lost at a mode
switch, or a slow drift through the programmed FIFO skip level. A rate offset
of 1 ppm between independent references would otherwise fill the 16-entry FIFO
in under a second.

The insertion delay from a core clock pin to any register is at most 595 ps,
and the block's skew is at most 80 ps within a lane or the top and 100 ps
between a lane and the top, in both functional modes.

``rate_sel`` (0 for mode H, 1 for mode L) requests a mode. It is asynchronous
and may change at any time. Both ``clk_h`` and ``clk_l`` must run whenever the
block is in a functional mode, because the switch needs both clocks.

The front end must send at 51.15 Msps while the block switches. Move it to
51.15 Msps no later than ``rate_sel`` rises, and back to 102.3 Msps only after
the block reports mode H (``STATUS`` bit 0, the mode-change event word or
``res_mode``). A faster front end during a switch leaves up to three more
samples in the FIFO, which raise its latency until a skip turn removes them
and, at a high FIFO level, can overflow it.

``scan_mode`` must be static while the block is in use. It selects
``scan_clk`` in every clock mux of the block, including the test muxes on
``smp_clk`` and ``hclk``.


Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock it must be released against
     - What it resets
   * - ``core_rst_n``
     - none (synchronised inside)
     - the core-clock logic of the top and all eight lanes
   * - ``smp_rst_n``
     - none (synchronised inside)
     - the sample input register and the FIFO write side
   * - ``ahb_hresetn``
     - ``hclk``, as AHB-Lite requires
     - the AHB slave and the bus side of the bridge

All three are active low. ``core_rst_n`` and ``smp_rst_n`` are asserted
asynchronously and released through synchronisers inside the block, so you may
assert and release them at any time and in any order. ``ahb_hresetn`` is taken
by the AHB slave as a synchronous reset, so ``hclk`` must run while it is
asserted and it must be released on a rising ``hclk`` edge, as the bus fabric
normally does. The slave then accepts a transfer in the first cycle after the
release. ``core_rst_n`` must stay asserted for at least four ``clk_l`` cycles
(6.5 ns), so that every synchroniser sees it in either mode, and the other two
resets for at least two cycles of their own clocks. During a core reset
``clk_h`` must run, because the clock muxes select it then and the registers
behind them are reset synchronously. The effect of each reset alone is
specified in the specification's section on resets, and the port behaviour
during a reset in the interface document.


Scan
====

The block has 20 scan chains, ``scan_in[19:0]`` and ``scan_out[19:0]``. Chains
2k and 2k+1 run through lane k and chains 16 to 19 through the top's own
flops. Scan shift runs on ``scan_clk`` at 100 MHz with ``scan_mode`` and
``scan_en`` both 1, and ``core_rst_n``, ``smp_rst_n`` and ``ahb_hresetn`` held
released (high) for the whole of the shift: the reset synchronisers and the
clock muxes' enable flops are not in the chains.

The chains are stitched after placement in the order of a snake through
horizontal bands of each level, and the flow cuts them into chains of equal
length without splitting a synchroniser. With ``scan_mode`` at 1 every
register runs on ``scan_clk``, capture included. Only scan shift is
constrained and timed (mode ``scan_shift``), and ``scan_en`` must be low in
the functional modes, where the constraints hold it at 0. In run ``lane-1``
each lane chain holds 6,741 flops, so one load of the lane chains takes about
67 us at 100 MHz. The top's chains 16 to 19 are stitched too, and in run
``top-13`` (``runs/top_13.rst``) scan shift passes through all 20 chains of
the routed netlists, 132,620 flops with the lanes', without a mismatch.


Pin orders
==========

The pin orders are kept in ``flow/pins/corr_top.pins`` and
``flow/pins/corr_lane.pins`` and are placed by the floorplan script, which
spreads each group evenly about the centre of its edge. Buses are placed bit 0
first, west to east.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Layer
     - Pitch
     - Order, west to east
   * - North
     - M5
     - 0.24 um
     - ``smp_clk``, ``smp_rst_n``, ``smp_rate``, ``smp_data[0:31]``,
       centred over the channel between lanes 3 and 4
   * - South
     - M5
     - 0.48 um
     - ``scan_in``, ``scan_mode``, ``scan_en``, ``hclk``,
       ``ahb_hresetn``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``,
       ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``,
       ``clk_h``, ``clk_l``, ``scan_clk``, ``core_rst_n``, ``rate_sel``,
       ``res_ready``, ``res_valid``, ``res_mode``, ``res_data``,
       ``scan_out``

The 271 south pins at 0.48 um take about 130 um about the centre of the south
edge (962 um wide with the lane of run ``lane-1``), so the AHB bus lies west of
the clock pins and the result stream east of them. Route the navigation
processor's bus and the result stream to the south edge without crossing, in
this order. The east and west edges carry no pins.

The lane's own pins (``flow/pins/corr_lane.pins``) are all on its south edge
on M3. They matter only if you reuse the lane outside this block.


Power and IR drop
=================

The block has one supply (``VDD``) and one ground (``VSS``), carried as straps
on M7 by the top. Connect the chip grid to them from M8 and above.

The static IR-drop limit of 3% of the supply is shared between the levels,
because the drops add: 1.5% (9.45 mV at 0.63 V) is allowed from the top's M7
supply pins to any lane's M5 straps and the top's own cells, and 1.5% from a
lane's M5 straps to its cells. The block's own figure is measured from its M7
pins, so the chip grid must deliver the supply to those pins with a drop that
the chip's own budget covers on top of the block's 3%.

For the IR analysis each 256x64 and 256x128 SRAM draws 1.5 mW and each 256x256
SRAM 3 mW, 27 mW in all, and the logic's power comes from the activity of the
block's sustained workload run. With the lanes' power the top reads 1.35% on
VDD and 1.32% on VSS (run ``top-13``, ``runs/top_13.rst``), and the lane reads
0.99% on VDD and 0.76% on VSS (run ``lane-4``, ``runs/lane_4.rst``).
