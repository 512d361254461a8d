Lane run 11: gaps under 18 nm in the lane's GDS, and a route to the router's stall
===================================================================================

Question
--------

The lane's GDS holds M1, M2 and M3 edges closer than the design rule manual's 18 nm (rules M1.S.1 to M3.S.1),
which neither sign-off's drc check nor its routing check names as such. Where do these gaps come from, how can
they be measured on the whole die, and how many are left when the detailed router runs until its violations stop
falling, in place of its six rounds?

What ran
--------

The build folder was empty on a new machine. ``make build/corr_lane/5_1_grt.odb THREADS=12`` at commit 6c91fc1
(15:37 to 15:50) and ``make build/corr_lane/5_route.odb THREADS=12`` (15:50 to 16:12; the detailed route took
19 minutes 43 seconds) built the lane to its route stage, which stops after six rounds.

``scripts/checks/metal_spacing.py`` (commit 09bf8c7) measures every gap between facing M1, M2 or M3 edges on the
whole die of a GDS against 18 nm, at any edge length. The flow's KLayout deck
(``platforms/asap7/drc/asap7.lydrc``), which sign-off's drc check runs on sampled windows, measures rule S.1
only between shapes that have no edge of 36 nm or less, and its rules S.2 to S.5 only between shapes whose edges
are all long or all short, so a gap beside the end of a wire is reported by no rule. Run by hand on the layout of
``tests/cases/damage_spacing.py`` (16 and 17 nm gaps between 18 x 100 nm wire ends), the deck ran its 258
rules and gave no marker; the check gives five.

A probe wrote the DEF of the route stage's ``5_route.odb``, streamed it with ``flow/gds.sh`` in a folder of its
own and measured it with the check; a second probe did the same for the ECO stage's ``5_3_eco.odb`` below. Each
gap was matched with the markers of the router's own report (``5_route_drc.rpt``, ``5_3_eco_drc.rpt``) within
50 nm.

The ECO stage (``flow/eco.tcl``) then ran twice on the route stage's database at 12 threads:

* with the router's own limit of 64 rounds (16:17 to 18:26): it was stopped in round 41, a round over the whole
  lane that had not ended after 28 minutes, with 7 violations left since round 29;
* with 30 rounds, the flow of this record's commit (18:27 to 19:45; ``.ci/run`` ran beside it for its first
  50 minutes).

The new stage ``flow/route_clean.tcl`` (``make lane-clean``) took the wires off the 7 nets that the ECO's report
names and routed them again, keeping every other wire (20 rounds a pass, up to three passes), from 19:46.

Results
-------

The stages before the route repeat runs lane-8 to lane-10: placement -1.3 ps, tree repair +10.9 / +6.0 ps,
global route -7.6 / +3.3 ps, the route stage's 2,324 violations, and the ECO's 141 cells new, moved or resized
and 47,569 nets unwired.

.. code-block:: text

   database                      router violations                       gaps under 18 nm (whole die)
                                                                         M1      M2      M3
   5_route.odb (6 rounds)        2,324: end-of-line keep-out 1,016,      36      72      116
                                 short 607, metal spacing 256,
                                 end-of-line spacing 229, cut
                                 spacing 137, recheck 51, cut short 28
   5_3_eco.odb (30 rounds)       7: 5 shorts and 2 metal spacing,        0       0       1
                                 each against VDD or VSS
   route_clean, pass 1           6 (the short of _33690_ is gone)        not streamed

Each of the 224 gaps in the route stage's GDS lies on one of the router's Metal Spacing markers of the same
layer, and the one gap left after 30 rounds, at (26.338, 67.500) um on M3, is the router's marker between
net3390 and VSS. The gaps are the router's unrepaired violations; the router's checker sees them, and the deck
does not.

The ECO's route, violations after each round (round 0 is the first pass):

.. code-block:: text

   rounds 0 to 10     36,234  19,025  18,635  6,693  4,218  3,001  2,230  1,845  1,197  976  606
   rounds 11 to 20    422  232  185  128  111  86  86  74  46  37
   rounds 21 to 30    37  21  21  21  21  21  19  16  7  7
   wall time          1 hour 10 minutes for the detailed route (12 threads, CI beside it for 50 minutes)

Six of the seven violations left lie at x 38.24 to 38.54 um and y 45.1 to 59.9 um, on and beside the lane's M5
VDD strap at x 38.424 to 38.544 um (read from the database by a probe), where the grid stacks vias through M3
and M4 at each crossing of the M2 rails: shorts of _10082_, _11211_ and _12504_ on M4, of _30020_ on M3 and of
_33690_ on M4, and the spacing of _11266_ on M4, each against VDD or VSS.
The seventh is net3390 against VSS on M3 at (26.34, 67.50) um. Routed again alone, the seven nets came back
to six of the same places after 20 rounds (174 violations after the first pass, 6 from round 5 on), so the
router finds no other way there. The stage's second pass, on the six nets, read 175, 44, 13 and 12 violations
after its first four rounds and was stopped at 20:19 to free the machine for the probe below.

A probe then tried moving the cells instead: a copy of ``flow/route_clean.tcl`` (outside the build) that moves
each cell of a named net whose outline lies within 1 um of a violation 1.08 um sideways, away from it,
legalises the moved cells alone, and takes the wires off every net of a moved cell before routing them again
(12 threads, on a copy of ``5_3_eco.odb``, from 20:20). It moved 3 cells (_52329_, _52327_ and _56339_), so
the other violations have no pin within 1 um, and unwired 5 nets. Its route read 659 violations after its first
pass, then 165, 78, 44 and 43 after round 4 at 20:45, about two minutes a round, and had not ended when this
record was written. Neither form clears the lane within a working session; the cells beside the strap's via
stacks, or the stacks themselves, are the cause to work on next.

Not run
-------

The clean stage's second and third passes did not end (stopped, above), so the final stage, the GDS of the
clean stage's database, the lane's views and its sign-off run have not run on this flow, and the top was not
built: its figures
remain those of run top-19, routed for three rounds (``runs/top_19.rst``). The top's GDS has not been measured by
the spacing check. ``flow/route.tcl`` now routes the top for 30 rounds and ``flow/route_clean.tcl`` follows it
there too; neither has run at the top.

``runs/corr_lane_11_eco.png`` draws the ECO stage's database (``5_3_eco.odb``, 30 rounds) by
``scripts/placement_image.py``.
