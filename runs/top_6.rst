Top run 6: the tree stage again with the scan fix
=================================================

This run took the placed top of run top-4 through the tree stage and its
repair again with the flow of commit 4079de1 (the restitch that stops at a
chain's head net, slew repair and the scan_en budget after the tree), on the
abstract and views of the routed lane of run lane-4 (mean insertion
375.8 ps at SS). It ran by hand with the Makefile's environment on 3
threads, in a scratch folder (``build/top_6``), beside the detailed route of
run top-5, and stopped after the repair; it has no global or detailed route.

The trunks reach the lane pins at 342.2 ps, and five buffers on each core
clock bring the top's registers from 538.0 to 676.1 ps against 718.0 ps.
All four chains start at their port buffers (6,191 flops each). The slew
repair buffered 14 nets (59 buffers). The setup repair went from -279.0 ps
(``scan_out[1]``, 5,876 endpoints) to -177.6 ps (TNS -108,364 ps, 3,173
endpoints), against -321.1 ps in run top-5, where the long scan wires were
not mended; hold is met at +3.5 ps after 8,160 hold buffers (1,961
endpoints), about as many as run top-5's 8,119. Where they stand has not
been counted; the 5% derates on about 700 ps of clock latency on each side
of the lane boundary would explain a need of that order. The tree took 5 minutes and the repair 69 minutes.

.. code-block:: text

   timing: func_h max clk_h worst -177.6 tns -108,364 endpoints 3,173
   timing: func_h min clk_h worst +3.5
   timing: func_h max clk_l worst +1,477.0, hclk +773.8, smp_clk +4,865.5
