Lane run 3: global routing reserve, clock layers and a capped detailed route
============================================================================

This run took the lane RTL of run lane-2 through the back end again from the
floorplan (``make build/corr_lane/5_1_grt.odb THREADS=8``, then the detailed
route), with three changes that lane-2's routing called for (commit 0f4849a):

* Global routing keeps back 30% of M2, 20% of M3 and 5% of M4 and M5, in place
  of 10% and 5%. At 10% and 5% the global route of lane-2 used 42% of the
  tracks without overflow, and the detailed router then began with 57,017
  violations: the global router does not see the tracks that the cells' M1
  pin access and the grid's via stacks take from M2 to M4.
* The lane's clock nets may use M2 to M5 instead of M4 and M5. A trial global
  route of lane-2 at a reserve of 0.3 and 0.2 overflowed 1,842 edges, 481 of
  them horizontal at x 30 to 50 um and y 40 to 80 um, the register file,
  where the 208 gated branches' 2,351 clock buffers cluster. With clocks held
  to M4 and M5, every horizontal clock wire there had M4 alone.
* Placement runs in the placer's routability mode. It measured a weighted
  congestion of 0.886 against its target of 1.01 and changed nothing: the
  placement, its slack (-1.3 ps on clk_h) and the tree's figures repeat
  lane-2's to the last digit. The hot spot forms only with the tree and the
  hold buffers, which the placer does not see.

Global route
------------

.. code-block:: text

   Layer   Resource  Demand  Usage (%)  Overflow
   M2        270697  159483     58.92%         0
   M3        494356  309211     62.55%         0
   M4        452906  196712     43.43%         0
   M5        444190  131654     29.64%         0
   Total    1662149  797060     47.95%         0

No overflow at the stricter reserve, with 568,940 um of wire (554,197 in
lane-2). M2 carries 15% less and M4 and M5 carry the rest. After the repair
on the global route (268 hold buffers), clk_h has +3.6 ps of setup and
+6.0 ps of hold at SS, and the lane holds 49,072 cells at 64.3% utilisation.

Detailed route
--------------

The first attempt ran with a limit of 30 rounds on 9 threads. Its first pass
left 35,646 violations in 13.8 minutes (57,017 in 25.3 minutes in lane-2):

.. code-block:: text

   Round          0      1      2     3     4     5     6     7     8     9    10   11   12   13   14
   Violations 35646  19165  19413  7632  4647  3811  3198  2756  2336  1425   844  625  454  366  306
   Minutes     13.8   12.2   12.3  12.5   6.4   6.4   5.7   5.0   6.1   6.3   6.1  7.4  8.3  9.6 12.8

The rounds grew longer as the violations fell into a few clusters, with 2 of
the 9 threads busy, and the remaining 15 rounds would have taken about three
hours. The attempt was stopped in round 15, and the route was started again
with a limit of 6 rounds (``flow/route.tcl``), so that the lane reaches GDS
and sign-off in this pass with the violations that are left, about 3,800 by
the first attempt's count after round 5.

The second attempt (``flow/route.tcl`` with 6 rounds, 9 threads) repeated the
first attempt's counts round for round and ended after round 6 with 3,198
violations in 72.9 minutes, most of them end-of-line keep-outs and shorts on
M2 to M4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    168      0     75      0
   EOL                  0     96      0    100      0     90      0     16
   Metal Spacing       45     74      0    128      0     43      0     16
   Short                0    388     32    278      5    190      3     17
   eolKeepOut           0    435      0    355      0    492      0     60

Filling then stopped on the first attempt of the stage (``DPL-0050``, no
fillers for RVTN): the placer continues each cell's threshold-voltage implant
and needs fillers of all three flavours. With those given, 170,174 fillers
went in from the saved routed database, and the antenna check found no
violation (the kit has no antenna rules).

Routed figures
--------------

The flow's own timing on the extracted lane (``build/corr_lane/final.log``),
func_h, which leaves the clock gates' enables untimed:

.. code-block:: text

   timing: func_h max clk_h worst 75.745857 tns 0.0 endpoints 0
   timing: func_h min clk_h worst -16.289692 tns -637.647106999999 endpoints 277
   timing: func_h max clk_l worst 1480.923096 tns 0.0 endpoints 0

The lane's clock tree on the routed database (``scripts/clock_tree.tcl``,
from the lane's clock pin, derates on, the mux's own synchronisers left out):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
   * - func_h SS
     - 474.4
     - 379.5
     - 171.5
   * - func_h FF
     - 331.7
     - 241.0
     - 138.3
   * - func_l SS
     - 474.2
     - 379.3
     - 171.8
   * - func_l FF
     - 331.3
     - 240.6
     - 138.5

The skew is twice the 80 ps limit. The latest sink is ``live_gold[337]`` and
the earliest ``bank[674]``: the gated and ungated branches differ by more
than 100 ps after routing, where the tree-stage estimate was 108.6 ps.

The project's checks on the routed lane: ``check-slvt`` passes (6,611 of
47,268 standard cells SLVT, 14.0%), ``check-utilisation`` passes (58.31% at
the floorplan, 64.27% routed, wires and supply shapes on M1 to M5), and
``check-scan-shift`` fails: the chain from ``scan_in[0]`` reaches no flop.
The tree stage's restitch dropped each chain's head net, the net behind the
port buffer, together with the buffer, because it had no load while the
chains were cut; the chains' first flops were then connected to a stale net
handle. The placed lane, chained before the tree, had passed the same check.
``flow/scan_restitch.tcl`` now keeps the head nets, and a restitch of the
placed lane with the fix starts both chains at their port buffers again; the
lane has not been routed again on it.
