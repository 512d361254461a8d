Top runs 17 and 18 and trial 2: the repaired RTL placed, and the clock nets held to M6 and M7
=============================================================================================

Question
--------

How does the top's RTL repair (``runs/top_repair_cases.rst``) place and time on the routed lane of run lane-10,
and does holding the top's clock nets to M6 and M7 at global route keep them from the detours that run
top-16 found round the collector (``runs/top_16.rst``)?

What ran
--------

* Run trial-2: ``make build/corr_top/5_1_grt.odb LANE_VIEW_DB=5_route.odb THREADS=6`` at commit 6534cb0 (the
  RTL before the repair, with the clock nets held to M6 and M7 at global route) in a build folder of its own,
  on views of lane-10's ``5_route.odb``, from 20:55. It was stopped at 23:46.
* Run top-17: ``make top-cts THREADS=8`` on the RTL of merge 80c795e (all seven mends) and lane-10's final
  views, 22:00 to 22:52.
* Run top-18: ``make top-place THREADS=8`` at commit d8f5c2a, whose result stream no longer lets ``res_ready``
  reach the result sources (merge c41a3b6), 23:12 to 23:44, then ``make top-cts THREADS=6`` at 8160237.
* An OpenSTA session on each placed and tree-stage database timed the paths from ``res_ready`` with the
  flow's placement estimate (``report_checks -from [get_ports res_ready]``).

No top of these runs has been routed, and none has a sign-off run.

Results
-------

.. code-block:: text

   stage, clk_h func_h at SS          top-18              top-17              top-16 (RTL before)
   synthesis, cells                   86,033 (with        86,033              83,111
                                      lanes and SRAMs)
   placement, setup                   -331.2 ps, 1,448    -271.1 ps, 1,079    -219.9 ps, 1,616
                                      endpoints           endpoints           endpoints
   placement, hold                    +39.3 ps            +35.4 ps            +38.9 ps
   worst placed endpoint              u_channels.ready[7] u_readout.active    s2_hold_i
   res_ready to a register, placed    +64.4 ps            -43.6 ps            (not read)
                                      (res_data[17])      (source_data[267])
   res_ready to a register, tree      -5.6 ps             -152.5 ps           (not read)
                                      (res_data[23])      (source_data[262])
   tree repair, setup / hold          -295.0 / +2.2 ps,   -210.3 / +5.7 ps,   -206.0 / +1.6 ps,
                                      2,601 endpoints     1,767 endpoints     2,012 endpoints

Top-17's worst placed paths are the readout's new cut-off compares (``u_readout.chosen`` to ``active``,
-271.1 ps, and ``s2_channel`` to ``overrun``, -249.4 ps), each carried over 170 to 210 um of wire by chains of
four buffers. After the tree repair they read -199.5 and -197.2 ps, behind ``scan_out[1]`` (-210.3 ps). Its
``res_ready`` path ran through the stage's refill into a result source's next word: 13 levels and a long
wire, -43.6 ps placed and -152.5 ps on the tree. Top-18's stream takes a source's word only while its stage
is empty, and its ``res_ready`` paths end at ``res_data``: +64.4 ps placed and -5.6 ps on the tree's
estimate, where the port's input delay is taken from the result registers' mean clock arrival.

Top-18 places the same logic as top-17 but for the result stream, and its worst path moved to an older one,
``u_collector.join_channel`` to the channels' ready flags, with 450 ps of buffered wire before its compare
(-331.2 ps). The readout's compares read -142.3 and -37.7 ps there, and ``s2_hold_q`` -103.5 ps. The
collector's channel state is spread over the south half, so its wire-bound paths move by 50 to 100 ps from
one placement to the next; the top's placed setup stays bound by the collector, as ``top_place_setup`` in
``signoff/pending`` says.

Trial-2 placed at -250.5 ps with hold -107.8 ps on the lane's pre-ECO views, and its tree repair read -439.2 /
+5.7 ps. Its global route, with the 8,087 clock nets held to M6 and M7, was still in FastRoute's maze routing
(``mazeRouteMSMD``), past its tenth extra iteration against overflow, when it was stopped after 1 hour 57
minutes; top-16's whole global-route stage, repairs included, took two hours, and its first route ended
without overflow. The log holds no overflow figure, since the router had not reached its report. Commit
8160237 takes the clock nets back to M4 to M7. The clock-net detours stay the likely cause of the top's
hold misses on the global route, and a next attempt must give the clock nets more than two layers, or reserve tracks for them.

Notes
-----

The global-route script's change reached the lane's content stamp too, although it applied to the top only,
so the lane's routed files were dated again by hand after the change was taken back; lane-10's files were
made with the script of 6534cb0, whose lane part equals that of 8160237.

``runs/corr_top_18_place.png`` is top-18's placed database drawn by ``scripts/placement_image.py``: the
lanes along the north edge, the SRAMs dark, and the collector's logic spread between the SRAM columns of the
south half.
``runs/corr_top_18_cts.png`` draws top-18's tree-stage database, its latest, in the same way.
