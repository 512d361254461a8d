Top run 9: chains that start and end on core flops, and clock gates brought to the registers' arrival
======================================================================================================

This run took run top-8's placement (``build/corr_top/3_place.odb``, copied
to a folder of its own) through the tree stage again with the flow of commit afe639c
(which adds ``flow/corr_top_gates.tcl``), on the routed lane-5's views
and mean latency (375.8 ps), 7 threads, from 00:00 to 00:06.

Tree stage
----------

.. code-block:: text

   gates before: ungated registers 551.1 ps (9012), 898 gates from 450.3 to 608.0 ps
   gates: 2036 buffers ahead of 827 clock gates
   gates after: ungated registers 551.1 ps (9012), 898 gates from 535.9 to 608.0 ps
   balance: lane pins 341.0 ps + lane tree 375.8 ps, top registers 551.6 ps, 165.2 ps to add
   balance: one buffer adds 34.2 ps, 5 buffers on each core clock
   balance: top registers now 688.3 ps against 716.8 ps
   scan: clock root u_clock_mux (rank 0) clocks 24058 flops
   scan: clock root u_ahb_clock_mux (rank 3) clocks 93 flops
   scan: clock root u_smp_clock_mux (rank 1) clocks 613 flops
   scan: chain 16 has 6191 flops in 768 clock groups (17: 789, 18: 736, 19: 898)

The gates' means are mean arrivals at SS of the registers below each gate,
on the placement estimate. The gates whose registers come later than the
ungated ones (up to 608.0 ps) are left alone, as a delay cannot be taken
out ahead of a gate.

Both trees read side by side
----------------------------

A scratch session read each tree-stage database with the constraints of
func_h after the tree and the placement estimate, before any repair (both
corners loaded; the tree stage's new scan wires are not yet buffered):

.. list-table::
   :header-rows: 1

   * - Tree-stage database
     - Hold (worst, TNS, endpoints)
     - Setup, crossings (path delay group)
     - Setup, clk_h (worst three)
   * - top-8
     - -112.5 ps, -30,045 ps, 2,074
     - -1,603.8 ps (``u_viterbi.survivor_macro[2]`` SI), -371.2 ps
       (``u_sample_fifo.input_word[29]`` SI, from ``scan_in[16]``)
     - -658.8 ps (``stage2_i[162]`` SI), -502.3 ps (``scan_out[17]``),
       -325.0 ps (``u_channels.ready[87]``)
   * - top-9
     - -62.2 ps, -15,839 ps, 1,147
     - +107.1 ps
     - -771.2 ps (``scan_out[19]``), -633.6 ps (``stage2_i[162]`` SI),
       -524.6 ps (``scan_out[17]``)

The crossings' misses are gone, and hold misses halve; the worst hold
endpoints are now scan inputs in the secondary-code sync
(``u_engine.row_data[10]``, -62.2 ps). The worst clk_h endpoints of both
trees are scan wires that the restitch laid and that the repair's slew
repair buffers first (run top-8: 417 buffers in 274 nets); on top-8's tree
the RTL's own worst path, into ``u_channels.ready[87]``, reads -325.0 ps.

Repair after the tree
---------------------

The repair (``flow/cts_repair.tcl``, 7 threads) began at 00:06 with a
global route of the top and its estimate, beside run top-8's repair and CI:

.. code-block:: text

   slew repair      313 slew and 7 capacitance misses: 467 buffers in 313 nets, 37 cells resized
   setup            9,770 endpoints; the worst path's repair resized 2,645 cells (2,292 to a faster Vt),
                    inserted 107 buffers, cloned 3 cells
   setup after      -192.3 ps, 6,439 endpoints, worst scan_out[15]
   hold             -131.2 ps, TNS -61,218.9 ps, 3,457 endpoints, worst u_collector.s4_base[216] SI

Against run top-8 at the same point (-404.6 ps of setup on 9,089 endpoints;
hold -221.7 ps, TNS -100,158.1 ps, on 3,900 endpoints), setup no longer ends
at a crossing, and hold is 90 ps better. On the global route's estimate the
same scan hop as in top-8 still misses hold worst: the gates were brought to
the registers' arrival on the placement estimate, and the gated and ungated
branches part again on the global route's wires. The worst setup endpoint
is now a scan output, which the functional modes constrain on the core
clock like the result stream.

The hold repair had not ended when this session's runs were stopped at
about 01:50, and wrote no database; nor had run top-8's, which began its
hold repair at about 23:05.
