Lane sizing: the number of taps
===============================

The Cluj-CORR requirements (item 2) accept 4 to 8 taps a slot, with the sum
SRAMs scaled to match, and plan about 26,000 cells a lane (item 4). The taps
were chosen from the first synthesis of the whole lane, the step after it cut
the lane further, and the choice is held in ``rtl/common/corr_config_pkg.sv``.

All counts below come from ``flow/synth.tcl`` at the SS corner and 814.6 ps,
before the scan swap.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - TAPS
     - Cells
     - Flops
     - Cell area (um2)
   * - First synthesis (runs/lane_trial_1.rst)
     - first lane RTL
     - 6
     - 60,030
     - 17,910
     - 9,050
   * - Same RTL, parameter set to 4
     - first lane RTL
     - 4
     - 50,725
     - 15,104
     - 7,669
   * - After the read pipelines and the single copy of settings
     - second lane RTL
     - 6
     - 50,392
     - 16,343
     - 7,916
   * - Same, as placed in runs/lane_1.rst
     - second lane RTL
     - 4
     - 43,358
     - 13,488
     - 6,704

Four taps (pilot early, prompt and late, and the data prompt) come nearest
the planned size, so ``TAPS`` is 4 and each channel keeps three coherent
sums. Every count is still well above 26,000. The flops alone are 13,488
against the plan's 11,000, because the dump registers (2,604 flops) hold a
whole epoch while the accumulators go on, and about 11,500 cells are the
inverters and buffers that the flops' inverted outputs and the read
multiplexers need. The lane stays within the specification's ceiling of
52,000 cells, and the top keeps its four sum SRAMs of rows 0 to 119 and 120
to 239 per buffer, of which 72 rows each are used at three sums a channel.
