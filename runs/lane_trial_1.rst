Lane trial 1: first placement and setup repair
==============================================

This run took the lane RTL as it stood before its lint-clean release through
synthesis, floorplan and placement, to size the flow and find the first
paths. Its figures describe that RTL and are not the lane's results.

Synthesis gave 60,030 cells and 9,050 um2, of which 17,910 are flops
(DFFHQNx1, LVT). SLVT was 8.3% of the cells. The scan swap took 17,908 flops
and left the two flops of the clock mux's H enable synchroniser plain, since
they run on the raw ``clk_h``. The floorplan gave a core of 126.8 x 140.9 um at
57.9% and a die of 129.0 x 143.1 um.

Global placement took about 10 minutes with four threads, most of it in the
two timing-driven repair passes. After repair_design and legalisation the
worst setup slack at SS in ``func_h`` was -65.8 ps:

.. code-block:: text

   timing: func_h max clk_h worst -65.791481 tns -2778.705942999999 endpoints 110

The two kinds of failing path were:

* ``cfg_slot_q[1]`` to ``cfg_rdata[2]``: the slot select of the configuration
  read mux, followed by a chain of ten AO21 and OA211 gates (-65.8 ps).
* ``s0_slot[2]`` to ``u_state.u_read.odd_q[250]`` and its neighbours: a slot
  select that fans out to several hundred read-mux bits through five levels
  of BUFx2 to BUFx5, with slews up to 235 ps (-47 to -40 ps).

The second kind is a buffering fault rather than logic depth. A run of
repair_timing -setup on the legalised database resized 31 cells (25 of them
to SLVT), inserted 4 buffers and removed 1, after which the worst slack was
-1.7 ps on one endpoint. repair_timing -setup is therefore part of the
placement step from this run on.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS clk_h (ps)
     - TNS clk_h (ps)
     - Failing endpoints
   * - placed, repair_design only
     - -65.8
     - -2,778.7
     - 110
   * - after repair_timing -setup
     - -1.7
     - -1.7
     - 1

Hold, ``func_l`` and the clock tree were not looked at in this run. The
first kind of path should still be shortened in the RTL, because
repair_timing only hid it by VT swaps.
