Lane run 7: clock gates split by their registers' places
========================================================

Question
--------

On the routed lane (lane-4 to lane-6) 96 of the 208 slot clock gates sit in one 20 um tile, and the detailed
router's 2,324 violations after six rounds lie at x 0 to 60 um and y 20 to 100 um around it. Each gate clocks
one field of one slot, whose registers the placer spreads along the data path: on lane-6's placement a gate's
registers span 100 um (x plus y, median) with 32 registers at the median, and the tree builder moves every gate
to the centre of its registers. The run asks whether gates copied beside their registers clear the router's
hot spot and shorten the tree.

What ran
--------

The lane of run lane-6 (commit 6650b65's flow and RTL) was copied to a build folder of its own and taken from
its placement through the tree, repair, global and detailed routing and the final files with
``flow/cts_split.tcl`` in place of ``flow/cts.tcl`` (``make build/corr_lane/final.odb THREADS=12`` after the
tree stage; the committed files of this run's commit). ``flow/lane_gate_split.tcl`` halves each gate's
registers at the median of the longer side of their box until a group holds at most 16 registers within
50 um (x plus y), and gives each group a copy of the gate (ICGx4, super-low Vt) on the same clock, enable
and test-enable nets, at the group's centre: 208 gates became 1,186. The tree is built only on the net from
the lane's clock mux to the gates and the ungated registers.

Two trials on the way, stopped at the repair on the tree: with the gated nets given to the tree builder as
well, it put three buffers below each copy, with balanced levels (1,498 gates, 3,886 clock buffers, 73.6% of
the core) and without (1,186 gates, 3,808 clock buffers, 70.7%), against 2,348 clock buffers and 64.1% on
lane-6.

Results
-------

.. code-block:: text

   stage / figure                     lane-7            lane-6
   clock buffers from the builder     815               2,348
   hold buffers at the tree repair    467               1,113
   tree repair, setup / hold at SS    +2.3 / +5.8 ps    +10.9 / +6.0 ps
   utilisation after the tree         63.6%             64.1%
   tree estimate, insertion SS        298.3 ps          403.4 ps
   tree estimate, mean / skew SS      281.9 / 73.9 ps   367.5 / 108.6 ps
   router violations, rounds 0 to 6   34,176 17,947 17,705 8,485 6,398 5,542 4,692
                                      (lane-6: 35,088 18,374 17,555 6,915 4,253 3,181 2,324)
   routed setup clk_h SS              -50.6 ps (83)     -64.2 ps (255)
   routed hold clk_h                  -11.0 ps (26)     -9.0 ps (6)
   routed insertion / mean / skew SS  385.2 / 298.1 / 158.1 ps   460.2 / 375.8 / 161.9 ps
   routed insertion / mean / skew FF  265.2 / 193.1 / 119.7 ps   317.0 / 239.3 / 126.2 ps
   cells, utilisation routed          47,951, 63.8%     49,503, 64.5%

Tree figures are ``scripts/clock_tree.tcl`` by hand (func_h, derates on), on the tree stage's placement
estimate and on the routed SPEF; slack is the final stage's report on the SPEF.

The router's violations stayed in the same region (x 0 to 60 um, y 20 to 100 um; 1,164 in the tile at x 0,
y 40), and doubled: end-of-line keep-outs 2,016, shorts 1,294, metal spacing 443. Clock nets take part in 936
of the violations' 9,286 net references. The gates' cluster is therefore not the hot spot's main cause; the
region's own logic is, and the added enable and test-enable wires to 1,186 gates made it worse.

Decision
--------

The split shortens the lane's insertion delay by 75 ps and halves the clock and hold buffers, but the routed
skew is unchanged (158.1 ps) and the router leaves twice the violations. It is not taken into the build:
``flow/cts.tcl`` stays the tree stage, and ``flow/cts_split.tcl`` is kept, outside the build, as the record of
this run. No sign-off run was made on lane-7, the top was not built on it, and no scan-shift, equivalence or
gate-level run has checked the split netlist.

The routed lane-7 is drawn in ``runs/corr_lane_7_route.png`` (``scripts/placement_image.py`` on its
``final.odb``; flops blue, buffers orange).
