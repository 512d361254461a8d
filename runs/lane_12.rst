Lane run 12: the clean stage's result, the lane's final files, GDS and sign-off
================================================================================

Question
--------

Run lane-11 routed the lane's ECO stage for 30 rounds (7 violations left) and stopped its clean stage unfinished.
What do the lane's final GDS and its whole sign-off run read once the clean stage keeps its best pass, and which
of the gaps under 18 nm are left?

What ran
--------

The build folder held lane-11's databases up to ``5_3_eco.odb`` (same machine). ``flow/route_clean.tcl`` of
commit b94d1a1 stops when a pass cuts no violation and hands on the pass with the fewest. ``make lane-clean
THREADS=12`` ran from 22:53 to 23:46, then ``make lane-final THREADS=12`` (final files and GDS, 23:46 to 23:48)
and the lane's views and clock-tree files (``make -j 6 THREADS=2``). Commit b28149f changes
``flow/global_route.tcl`` in the top's branch only; the lane's global-route stamp was written again and its
later files dated again by hand, so that make did not route the lane again: its files are those that the lane's
branch of the script, unchanged, makes.

On the final files: ``make check-metal-spacing-corr_lane`` (2 minutes 18 seconds), ``signoff run --record -j 3
signoff/corr_lane.toml`` (whole run, default folder, 23:50 to 00:38, beside the top's floorplan, placement and
tree), then again from 00:39 after the pending row of the drc check was removed (below), and ``signoff run --only
drc --seed 3 -j 1`` in a folder of its own, the seed that draws the windows of the first place that the report on
the lane's earlier GDS named.

Results
-------

.. code-block:: text

   stage                         router violations        gaps under 18 nm (whole die)
                                                          M1      M2      M3
   5_3_eco.odb (30 rounds)       7                        0       0       1 (probe stream, lane-11)
   clean, pass 1 (20 rounds)     6                        -       -       -
   clean, pass 2 (20 rounds)     11: the stage ends and keeps pass 1
   final.gds                     6                        0       0       1 at (26.338, 67.500) um,
                                                                          net3390 against VSS

The six violations, as sign-off's routing check lists them, and where their nets' pins lie (an odb session on
``5_3_eco.odb``):

.. code-block:: text

   net        against   layer  kind            at (um)            nearest pin of the net
   _30020_    VSS       M3     short           38.248, 59.940     0.15 um: _52327_ (INVx1) under the VSS strap
   net3390    VSS       M3     metal spacing   26.338, 67.500     0.42 um: _56339_ (OAI22x1) under a VSS strap
   _10082_    VDD       M4     short           38.484, 45.087     7.3 um
   _11211_    VDD       M4     short           38.484, 59.673     10.3 um
   _12504_    VSS       M4     short           38.292, 58.860     5.1 um
   _11266_    VDD       M4     metal spacing   38.484, 55.329     11.9 um

Each lies on a via stack of the grid (M2 rail to M5 strap, through M3 and M4) under the lane's M5 strap pair at
x 38.232 to 38.544 um, or under the VSS strap at x 26.33 um. Two are pin access: a cell under the strap whose
pin the router reaches on M3 beside the stack. The four on M4 are nets that cross the strap pair on M4 between
pins 5 to 12 um away, in the lane's densest region (x 10 to 50, y 40 to 80 um), where the stacks' M4 pads, one
at each rail under each strap, leave the crossing tracks that the router has no room to use.

The whole sign-off run on the final files (the first, 23:50 to 00:38) ended SIGNOFF FAIL: 20 checks passed, drc
failed only on its pending row ("nothing fails under the pending row corr_lane:drc: remove the row": the deck
gave no marker in its 36 of 156 windows), and routing, lvs, slack, clocks and electrical are open:

.. code-block:: text

   check        lane-12                                                 lane-9 (six rounds, runs/lane_8.rst)
   routing      4 of 9: the 6 violations above, 4 shorts traced         2,170 violations
   lvs          6 of 7: 2 shorts, VDD to _10082_ and _11211_, VSS to    218 shorts
                _12504_ and _30020_; no open net
   drc          no marker in 36 of 156 windows                          64 markers
   slack        53 of 54: setup -51.6 ps in func_h at SS on 7 of        -52.0 ps on 4
                27,175 endpoints, s3_slot[0] to a slot gate's enable;
                hold +2.5 ps
   clocks       12 of 15: clock slew 230.3 ps at TT on 496 of 13,488    229.4 ps on 486
                pins against 60 ps
   electrical   10 of 19: 211 pins over 0.32 ns at SS (104 at TT, 101   212 pins, 0.707 ns
                at FF), worst 0.706 ns at _47714_/A

The flow's timing report of the final stage reads func_h setup -51.6 ps on 7 endpoints, equal to sign-off's.
The drc check's 36 windows cover neither gap place of the GDS; the one M3 gap left is the router's spacing
marker of net3390, which the routing check lists.

``signoff run --only drc --seed 3 -j 1`` (00:40 to 01:05, beside the whole run and the top's route) fails on
rule M4.AUX.3 ("M4 may not bend"): 4 markers at (38.43, 59.66), (38.54, 59.66), (38.43, 45.10) um and one more,
in the windows over the strap pair at x 38.2 to 38.6 um, where the router's M4 shorts of _11211_ and _10082_ join
the VDD stacks' M4 pads. The check with its default windows passes, so the drc row of the pending list was
removed (the command fails a check that passes under a pending row), and the miss is listed as
lane_drc_windows. Of the places that the report on the earlier GDS named, (26.633, 55.890), (37.017, 62.037)
and the others on M1 and M3 no longer hold a gap; (38.457, 72.606) and (43.857, 60.468) none either
(``make check-metal-spacing-corr_lane``: the one M3 gap is at (26.338, 67.500)).

The second whole run (00:39 to 01:27, with the drc row removed and lane_drc_windows added) ended SIGNOFF OPEN:
21 checks pass, and routing, lvs, slack, clocks and electrical are open with the figures above, the same as the
first run's. It wrote 16 figures to ``runs/signoff.csv`` (setup -0.051637 ns, hold 0.002477 ns, 22.697 mW).

Open
----

* The six violations at the grid's via stacks. Two are pin access of cells under a strap, four are M4 crossings
  of the strap pair in the densest region; moving cells after routing (run lane-11's probe) and routing the
  nets again (the clean stage) have not cleared them. A keep-out for cells under the straps at placement, fewer
  via stacks through M3 and M4 (a grid that joins M2 to M5 at fewer rails), or less crowding in that region are
  the next attempts; each needs the lane placed again and then the top.

``runs/corr_lane_12_route.png`` draws the final database by ``scripts/placement_image.py``.
