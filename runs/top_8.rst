Top run 8: the whole back end on a rebuilt machine, with chains ordered by clock domain
======================================================================================

This run built the top again from its synthesis (frozen RTL of commit
ee31f8e) with the flow of commit 3e4f658, on a machine whose build folder
was empty, beside run lane-5, which rebuilt the lane. To start the top
before the lane was routed, its floorplan, placement and tree stage took
the abstract and timing views written from the placed lane of run lane-5
(``LANE_VIEW_DB=3_place.odb``), and the tree stage took lane-4's mean
latency of 375.8 ps at SS from a scratch file, since lane-5 repeats lane-4
(``runs/lane_5.rst``). The repair after the tree and every later stage took
the views of the routed lane of run lane-5. The abstract written from the
routed lane is byte for byte the one written from the placed lane, so the
floorplan and placement stand for the routed lane too.

Placement
---------

Placement at 35% density (7 threads, 25 minutes) on the placed lane's slow
view, at SS on the placement estimate:

.. code-block:: text

   timing: func_h max clk_h worst -297.0 tns -187,863.6 endpoints 3,232
   timing: func_h min clk_h worst +36.1
   timing: func_h max hclk worst +784.4, smp_clk +4,758.6
   timing: func_l max clk_l worst +262.5, clk_h +704.6
   cells 110,534, cell area 147,629 um2 with the lanes and SRAMs, 64.1% of the core

Run top-7 read -317.5 ps on clk_h on the routed lane-4's view; the placed
lane's view has no clock latency inside the lane, so the two are not the
same measure at the lane pins. Neither hclk nor smp_clk misses here: the
placement's own stitch, which orders by location alone, put no hclk flop
next to an smp_clk flop this time.

Tree stage
----------

The tree stage (7 threads) took 5 minutes:

.. code-block:: text

   trunk: clk_h built with 24 buffers to 8 lanes (clk_l and scan_clk alike)
   balance: lane pins 339.4 ps + lane tree 375.8 ps, top registers 522.2 ps, 193.0 ps to add
   balance: one buffer adds 34.2 ps, 6 buffers on each core clock
   balance: top registers now 684.4 ps against 715.2 ps
   scan: clock root u_clock_mux (rank 1) clocks 24058 flops
   scan: clock root u_ahb_clock_mux (rank 2) clocks 93 flops
   scan: clock root u_smp_clock_mux (rank 0) clocks 613 flops
   scan: chain 16 has 6191 flops in 761 clock groups
   scan: chain 17 has 6191 flops in 796 clock groups
   scan: chain 18 has 6191 flops in 744 clock groups
   scan: chain 19 has 6191 flops in 891 clock groups

The restitch now walks each clock leaf net up to its clock mux and joins
the 613 sample-domain flops first, the core's 24,058 next and the bus
domain's 93 last, so that the chains step from smp_clk to the core clock
once and from the core clock to hclk once, both crossings that the
functional modes bound.

Repair after the tree
---------------------

The repair after the tree (``flow/cts_repair.tcl``, 8 threads) began at
22:17 on the routed lane-5's views, with a global route of the top and its
estimate:

.. code-block:: text

   slew repair      274 slew and 7 capacitance misses: 417 buffers in 274 nets, 40 cells resized
   setup            12,023 endpoints; the worst path's repair resized 966 cells (862 to a faster Vt)
   setup after      -404.6 ps, 9,089 endpoints, worst u_sample_fifo.input_word[29] SI
   hold             -221.7 ps, 3,900 endpoints, worst u_collector.s4_base[216] SI

Two causes were read from this run's tree-stage database in a scratch
session (placement estimate, not the global route's):

* The worst setup endpoint is the first flop of chain 16, an smp_clk flop
  fed from ``scan_in[16]`` through its port buffer. The port is constrained
  on the core clock at its registers' arrival (744.8 ps) plus 325.8 ps, and
  the core-to-smp_clk bound of 814.6 ps ignores the capture clock's latency
  only, so the path reads -371.2 ps on that estimate. Commit c524881 starts
  and ends every chain on core flops, with the sample and bus domains
  between thirds of the core's groups; the lane's order is unchanged by it
  (compared flop by flop on lane-5's tree).
* The hold misses are scan hops inside the core clock, from a register
  behind one of the collector's channel clock gates to an ungated one. The
  tree builder, given the nets below the muxes, did not balance the gated
  branches against the ungated registers: at FF the gated register
  ``g_channel[81].control_stored[4]`` is clocked at 357.6 ps and the
  ungated ``s4_base[216]`` at 499.3 ps, and the hop misses by -98.9 ps on
  the placement estimate. At SS the 898 gates' registers have mean
  arrivals of 616.7 to 771.3 ps against 715.5 ps for the 9,012 ungated
  registers. ``flow/corr_top_gates.tcl`` now puts a chain of buffers ahead
  of each gate whose registers come early; on this database it added 1,956
  buffers ahead of 823 gates and narrowed the gates' means to 698.8 to
  771.3 ps.
