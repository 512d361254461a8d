Top run 7: placement spread over the south half, and repair on a global route
=============================================================================

This run placed the top again from the floorplan of run top-4 (frozen RTL of
commit ee31f8e) with the flow of commit 7544a98, on the abstract and slow
view of the routed lane of run lane-4, and took it into the tree stage and
its repair. The stages ran by hand with the Makefile's environment (8
threads for placement, 12 for the tree, 11 for the repair).

Why the placement changed
-------------------------

Run top-5's first detailed-routing pass left 47,392 of its 55,294 reported
markers between x = 400 and 640 um, where the placement at 60% density had
put nearly all of the top's logic between the SRAM columns
(``runs/corr_top_grt.png``). The top's cells fill 21.7% of the free area
(``GPL-0019``), so the target density is now 35%.

Placement
---------

The logic now covers most of the south half, from the westmost SRAM column
to the east edge (``runs/corr_top_place.png``: flops blue, buffers orange,
other logic grey, macros dark). The price is timing, on the placement
estimate at SS:

.. code-block:: text

   timing: func_h max clk_h worst -317.5 tns -184,660 endpoints 2,312
   timing: func_h min clk_h worst +37.2
   timing: func_h max hclk worst -166.3 (2 endpoints), smp_clk -375.0 (2 endpoints)
   timing: func_l max clk_l worst +243.6, clk_h +706.4
   cells 110,582, cell area 147,622 um2 with the lanes and SRAMs, 64.1% of the core

Run top-4's placement at 60% read -100.6 ps on clk_h. The worst paths now
run from the collector's ``join_channel`` registers to the 96
``u_channels.ready`` flops, which stand further apart. The two hclk and the
two smp_clk misses are scan hops placed between the two clock domains,
``QN`` of an smp_clk flop (``u_sample_fifo.input_word[28]``) to ``SI`` of an
hclk flop (``ahb_hrdata[15]``) and back: placement's stitch orders the
chains by location, and in func_h the scan input's arc is timed between the
two clocks although scan_en is held at 0. The tree stage's restitch orders
each chain by clock group; whether these hops remain after it has not been
read.

Clock trunks on the global route
--------------------------------

A probe script in a scratch folder (not part of the repository) read run
top-5's global-routed database with the placement estimate, then routed it
globally with the flow's settings and read it again on the global route's
estimate, through ``u_lane_4/sample_data[15]``:

.. code-block:: text

   clk_h at u_lane_4/clk_h     placement estimate   global route
   FF                          239.6 ps             355.1 ps
   SS                          340.6 ps             470.1 ps

Every trunk buffer's load grows on the global route (``clk_h_trunk_centre``
from 33.6 to 43.5 fF, ``clk_h_trunk_5_w_2`` from 26.5 to 46.4 fF), and the
stage behind ``clk_h_trunk_2_e_repeater_1`` from 29 to 85 ps. The trunks are
placed and balanced on the placement estimate, whose clock wires take M5's
resistance and capacitance, while the global router gives them whatever
layers of M4 to M7 it finds. This explains run top-5's hold loss after
global routing (-114.5 ps at the lanes' sample inputs, where the tree stage
had met it), and it raises the estimate of the insertion delay from the top's
clock pin to a lane register from about 803 ps to about 930 ps at SS (470.1
ps of trunk plus the routed lane's 460.2 ps). The repair after the tree now
runs on a global route of the top, so that hold is mended once, on the wires
that the router will lay; the trunks themselves are not yet held to their
layers.

Tree stage and repair
---------------------

The trunks reach the lane pins at 341.7 ps on the placement estimate; five
buffers on each core clock bring the top's registers from 553.1 to 690.5 ps
against 717.5 ps (lane pins plus lane-4's mean of 375.8 ps). The restitch
gives each of the four chains 6,191 flops (746, 803, 737 and 905 clock
groups).

The repair after the tree began at 17:04 with the global route (its report
was not written, as the stage routes without ``-verbose``). On the global
route's estimate the slew repair buffered 415 nets (594 buffers) and resized
41 cells. Setup then read -692.0 ps on 13,163 endpoints, and the repair of
the worst path (2,563 cells resized, most of them to a faster threshold
voltage) left -669.5 ps on 9,632 endpoints (``RSZ-0062``). Hold read -425.4 ps
on 3,849 endpoints when its repair began, after about two hours.

.. code-block:: text

   setup  before -692.0 ps  TNS -1,268,143 ps  13,163 endpoints  worst ahb_hrdata[9] SI
   setup  after  -669.5 ps  TNS   -591,998 ps   9,632 endpoints  worst ahb_hrdata[9] SI
   hold   before -425.4 ps  TNS    -99,868 ps   3,849 endpoints  worst u_sample_fifo.input_word[25] SI

The worst setup and hold endpoints are both scan inputs, at hops of the
chains between an hclk flop and an smp_clk flop. The tree stage's restitch
groups the flops by clock leaf and joins the groups in a snake through
horizontal bands, so a chain passes from one clock's flops to another's
wherever their groups meet; in func_h, with scan_en held at 0, the scan
inputs' arcs are still timed, and hclk and smp_clk, which have no bounded
crossing between them in the constraints (they meet only through the core
clocks), are timed against each other as if synchronous. The spread
placement has put more such groups side by side than run top-6's, whose
tree stage read hclk at +773.8 ps. Two changes follow for the next run: the
restitch should join groups of one clock before passing to the next, and
the constraints should state what a hop between clock domains in a chain
is in the functional modes, with its reason.

The hold repair was still running at 19:35, when this run was stopped to
record it; it wrote no database, so run top-7 ends without a repaired tree.
