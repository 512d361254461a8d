Lane run 2: clock tree, repair and routing
=========================================

This run took the lane RTL of run lane-1 (commit 2542079, ``TAPS`` = 4)
through the stages after placement by ``make lane-final THREADS=8``. Synthesis
and placement repeated lane-1 to the last digit: 43,471 cells placed at
59.6% utilisation, with -1.3 ps of setup slack on clk_h at SS.

Clock tree
----------

The tree is built behind the lane's own mux on super-low-Vt buffers
(``BUFx4``, ``BUFx8``, ``BUFx12f``), and the tree stage first swaps the mux's
and the 204 slot and register gates' cells for faster ones (``ICGx1`` RVT to
``ICGx2`` SLVT, the mux's OR gates to ``OR2x4`` and ``OR2x6`` SLVT). The scan
flops are then chained again by clock leaf (``flow/scan_restitch.tcl``).

The first attempt failed on the constraints, not the tree. The SDC found the
mux gates by the cell name ``ICGx1_ASAP7_75t_R``, so after the swap the case
analysis matched nothing, and clk_l and scan_clk reached every register in
func_h. Repair then saw 27,287 failing endpoints at -1,120.5 ps (scan_clk
against clk_h) and spent 40 minutes on hold. The constraints now match any
ICG cell (commit 6375729), and ``scan_mode`` got a clocked arrival, because
the selected gate's enable was otherwise an unconstrained endpoint.

.. list-table:: Clock figures at SS in func_h, estimated before routing
   :header-rows: 1

   * - Figure
     - Value
   * - Insertion from the lane pin, latest with derates
     - 406.5 ps (``stream[0]``)
   * - Mean insertion
     - 370.7 ps
   * - Skew, latest late less earliest early, with derates
     - 108.9 ps (limit 80 ps)

The ungated branch carries four delay buffers (about 60 ps) that the tree
builder adds to meet the gated branches, whose extra gate stage it cannot
remove.

Repair and global routing
-------------------------

.. list-table:: Timing at SS (setup) and at SS and FF (hold), func_h, attempt 3
   :header-rows: 1

   * - Stage
     - clk_h setup WNS (ps)
     - clk_h hold WNS (ps)
     - Cells
     - Utilisation
   * - Placement (ideal clock)
     - -1.3
     - +11.8
     - 45,275
     - 59.6%
   * - Tree and repair
     - +10.9
     - +6.0
     - 48,799
     - 64.1%
   * - Global route and repair
     - +3.8
     - +6.0
     - 48,980
     - 64.2%

Hold repair inserts 1,107 buffers after the tree, with a margin of 6 ps.
The slot wheel's short register-to-register paths between gated and ungated
branches need them at FF.

Routing took three attempts, each judged at global route or at the first
pass of detailed routing:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - Router reserve 0.3 on M2 and M3, 0.2 above; M5 straps every 2.976 um
     - Global route still had overflow after more than 16 rounds and was
       stopped. A trial of 10 rounds kept 3,568 overflowed edges.
   * - 2
     - Reserve 0.1 and 0.05; hold margin 10 ps on the global route (998 more
       hold buffers, 64.7%)
     - Global route without overflow (45% of the tracks). Detailed routing
       left 76,568 violations after its first pass (26.5 minutes on
       8 threads) and 57,837 after the first optimisation pass (55 minutes).
       It was stopped.
   * - 3
     - M5 straps every 11.904 um; hold margin 6 ps on the global route (166
       hold buffers)
     - Global route without overflow at 42.2% of the tracks; the trial at
       0.3 and 0.2 fell to 1,842 overflowed edges.

The straps were the cause found for attempt 2: every crossing of an M5 strap
with the M2 rails stacks vias through M3 and M4, and at 2.976 um those stacks
covered both layers in a dense grid. The lane has four routing layers (M2 to
M5) under the requirements' M5 ceiling, and M2 also carries the rails.

Detailed routing
----------------

The first pass of attempt 2 left 76,568 violations on 463,141 um of wire and
707,776 vias, in 26.5 minutes on 8 threads. Attempt 3, with the wider strap
pitch, left 57,017 in 25.3 minutes on 10 threads, most of them end-of-line
keep-outs and shorts on M2, M3 and M4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0   1327      0    883      0
   EOL                  0   2413      0   1744      0   1018      0    148
   Metal Spacing      467   1684      0   2067      0    739      0    151
   Short                0   6840    681   4177    104   2827     96    320
   eolKeepOut           0  11334      0   5756      0   5959      0    720

Attempt 3's optimisation passes were still running when this record was
written, and the lane has no routed database, GDS or sign-off run yet. The
count after the first pass is far above what the router clears in the time
of a run, so the next step is at placement and the tree, judged at global
route with the stricter 0.3 and 0.2 reserve: fewer hold buffers from a
better balanced tree (the gated and ungated branches), and room for pin
access on M2 around the densest cells. The lane's utilisation of 58% at the
floorplan, with four routing layers, leaves little for either.
