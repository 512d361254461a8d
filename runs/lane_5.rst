Lane run 5: the lane rebuilt from its synthesis on an empty build folder
========================================================================

This run built the lane from the committed files alone, on a machine whose
build folder was empty: ``make build/corr_lane/final.gds THREADS=8`` with
the flow of commit 3e4f658 (frozen RTL of commit ee31f8e), from 20:32 to
22:11, 1 hour 39 minutes for synthesis, floorplan, placement, tree, repair,
global and detailed routing, final files and GDS.

The one change to the lane's flow since run lane-4 is the tree stage's
restitch, which now orders the clock groups by clock domain first. The lane
has one domain below its clock mux (13,482 flops under ``u_clock_mux``), so
its chains come out as before, 6,741 flops in each.

Every figure that both runs report is the same, which shows that the flow
repeats at a fixed thread count and that lane-4's figures stand for the
committed files:

.. code-block:: text

   placement        clk_h -1.3 ps (2 endpoints), hold +11.8 ps
   repair at tree   clk_h +10.9 ps, hold +6.0 ps
   global route     clk_h -7.6 ps (1 endpoint), hold +3.3 ps, 47.86% usage, no overflow
   detailed route   35,088 / 18,374 / 17,555 / 6,915 / 4,253 / 3,181 / 2,324 violations
   final (SPEF)     clk_h -64.2 ps (255 endpoints, TNS -2,166.5 ps), hold -9.0 ps (6 endpoints)
   clock tree       sinks 13,484, insertion 460.2 ps, mean 375.8 ps, skew 161.9 ps (func_h SS)

The abstract written from the routed lane is byte for byte the one written
from the placed lane (``cmp``), as ``flow/views.tcl`` widens every
obstruction to the outline.

Whole sign-off run
------------------

``signoff run -j 4 --record signoff/corr_lane.toml`` on this database took
45 minutes (22:21 to 23:06, beside the top's repair) and left
``runs/signoff.csv`` unchanged, as every figure equals lane-4's. Its
verdict is SIGNOFF OPEN: 20 checks pass, and routing, drc, lvs, slack,
clocks and electrical are open on their rows of ``signoff/pending``.

Third ECO trial
---------------

``flow/eco.tcl`` on a copy of this run's routed database and SPEF (3
threads, scratch folder) read -64.19 ps of setup and -9.55 ps of hold,
changed 141 cells, and this time also unwired the nets of the cells within
0.5 um of each changed one in its row (760 nets more, 989 unwired in all).
Its detailed route stopped in the first round with ``DRT-1231`` on the same
pin as before, ``cfg_code_freq[60]`` SE, and wrote no database. The pin's
want of an access point therefore does not come from wires left in place;
its cause is still open (``signoff/pending``, ``lane_eco``).

Fourth ECO trial: the nets across the unwired nets' pins
--------------------------------------------------------

A probe ran ``flow/eco.tcl`` on this database up to its incremental global
route (1 thread) and listed the cells around the pin that stops the
router: ``cfg_code_freq[60]`` (SDFHx1, at 19.710, 103.950 um) and the 20
cells within 1 um of it had kept their place and cell (141 cells changed
in all, 1,073 nets touched, 989 unwired). The cells around the pin are not
the cause. ``flow/eco_unwire.py`` then unwired the 15,883 routed nets whose
M1 or M2 wires or V1 or V2 cuts cross one of the 17,298 pins of the nets
without wires, and the detailed route (4 threads) passed the point where
the earlier trials had stopped: its first pass reached 70% with 30,035
violations and no DRT-1231, and was stopped there, for want of time, to
free the cores for the top's sign-off run. Whether it ends clean, and how
the repaired slack reads after it, is not known.
