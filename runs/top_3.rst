Top run 3: the collector's operation register and the streamer's bank address
==========================================================================

This run synthesised and placed the top RTL of commit 1c46666 by
``make top-place LANE_VIEW_DB=3_place.odb``, on the abstract and slow view of
the placed lane of run lane-2. The abstract is identical, line for line, to
the one written later from the lane's tree-stage database. Two RTL changes
that run 2 called for were in:

* The collector decides its register accesses, joins and readouts a cycle
  ahead into an operation register with its own registered one-hot select,
  so the channel compare and the 96-way read tree no longer share a cycle.
  The dump path is unchanged at 7 cycles (``make check-latencies``).
* The code streamer registers the granted request and its row address once
  per SRAM pair, so the 8:1 request mux and the compare are gone from the
  path into ``bank_address``.

Synthesis gave 82,090 cells with the SRAMs and the lane instances (81,470 in
run 2). The placed top has 106,746 instances at 63.7% utilisation, and global
placement ended at an overflow of 0.0999.

.. list-table:: Placed timing at SS in func_h, derates and 3% uncertainty in
   :header-rows: 1

   * - Clock
     - Run 2 WNS (ps)
     - Run 3 WNS (ps)
     - Run 3 TNS (ps)
     - Failing endpoints
     - Target WNS (ps)
   * - clk_h
     - -175.0
     - -95.0
     - -26,894
     - 1,082
     - -41
   * - hclk
     - +824.3
     - +816.8
     - 0
     - 0
     -
   * - smp_clk
     - +4,886.0
     - +4,910.3
     - 0
     - 0
     -

The collector's read tree and the streamer's bank address have left the list.
The worst paths now end at the write data of the coherent-sum SRAMs: the
accumulate adder from ``u_collector.load_data`` (and the clear select from
``u_collector.s4_clear``) runs through about 18 cells into ``wd_in`` of
``fakeram_256x64``, whose setup is 50 ps:

.. code-block:: text

   Startpoint: u_collector.load_data[32]$_DFF_P_
   Endpoint: u_collector.g_bank[3].u_sums.u_macro
      79.4   79.4 v u_collector.load_data[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     782.0        v _114074_/Y (XNOR2x2_ASAP7_75t_SL)
     835.2        v u_collector.g_bank[3].u_sums.u_macro/wd_in[63] (fakeram_256x64)
    -50.0  740.2    library setup time
                   -95.0   slack (VIOLATED)

The next group ends at ``u_collector.s4_term_q`` (-72.6 ps). The dump
register to sum write path has no spare cycle, so the adder must get faster
within its stage rather than gain one. The clk_h target is missed in this
run as in runs 1 and 2, with -95.0 ps as the best figure. func_l timing was
not run on this placement, because its clk_l slack was +370.0 ps in run 2
and the changes shorten paths.

Clock tree and repair
---------------------

The stages after placement were run by hand with the scripts of the flow
(``flow/corr_top_cts.tcl``, ``flow/cts_repair.tcl``,
``flow/global_route.tcl``) on the lane's abstract and its slow and fast views
written from the lane's tree-stage database (run lane-2), with the lane's
mean latency there, 370.7 ps at SS, as the balance target. ``make`` would
take the routed lane's views instead, so these figures are estimates before
routing on both levels.

The trunks run from the south-centre pins up to a row 8.1 um below the
lanes and split there in three levels of equal arms, with a repeater every
120 um (24 buffers a clock). The lane pins see 321 to 330 ps at SS, against
the plan's 230 ps for the trunk. With the lane's 406.5 ps inside, a lane
register sees about 730 ps, over the 595 ps limit. The top's own registers
reached 497.5 ps through the top's mux and tree, and seven ``BUFx4`` on each
core clock brought their mean to 680.0 ps against a target of 700.4 ps.

.. list-table:: Timing after the tree and repair, func_h, placement parasitics
   :header-rows: 1

   * - Check
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - clk_h setup at SS
     - -227.2
     - -161,325
     - 3,220
   * - clk_h hold at SS and FF
     - -129.3
     - -9,289
     - 301

The worst setup paths still end at the sum SRAMs' write data, now 132 ps
worse than at placement: the tree builder puts the SRAM clock pins on a
macro tree that the registers' tree does not meet. The worst hold paths are
scan inputs between collector channel registers behind different channel
clock gates (``g_channel[55]`` to ``g_channel[65]``), whose branches the tree
builder does not balance when it is given the net list below the muxes.
Both need the tree stage changed: the SRAM clock pins hung on the register
tree after the tree is built, and the gated branches balanced.
