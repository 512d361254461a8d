Top testbench: runts at the clock mux outputs
=============================================

Question
--------

Requirement 9 asks the mode-switch simulation to show no runt pulse at any lane or top register. Could the
top testbench's ``workload`` run fail for one? ``clk_l`` was generated on the ``clk_h`` grid, so every
``clk_l`` rising edge was also a ``clk_h`` rising edge, and the phase monitor measured only the clocks that the
testbench drives and its own receiver clock, never the outputs of the nine ``corr_clock_mux`` instances.

What ran
--------

Every build used Verilator 5.046 with the options of the specification's section Running the testbenches,
on one or two cores of a machine that carried a load of 13 to 20 from other work, and the runs were made
one at a time.

* The three sign-off runs on the testbench of commit 9ac189a (before).
* A first version of the new testbench bound the monitor to ``corr_clock_mux`` from ``tb/corr_top_tb.sv``.
  ``signoff run signoff/corr_top.toml --only design`` failed it::

     FAIL  design       13 of 14 items passed, 8 s
             fail bench/inside: 1 places where the bench reaches inside the design: tb/corr_top_tb.sv:314 bind corr_clock_mux

  The bind therefore left the sign-off testbench, and ``make check-clock-mux`` adds the monitor file to its
  own build of the same testbench. With the bind gone the design check passes its 14 items.
* ``make check-clock-mux`` and ``make check-clock-mux-fails`` at commit f2ca0f0, and the three sign-off runs
  on the build of ``make check-clock-mux``, the monitors included.
* The damaged copy of ``make check-clock-mux-fails`` is written by ``tests/cases/damage_clock_mux.py``. Its
  ``clk_l`` side requests its clock without waiting for ``clk_h`` and gates ``clk_l`` from its first
  synchroniser stage.

Results
-------

``make check-clock-mux`` at seed 1 (``clk_l`` 30 ps after ``clk_h``) passes. Its log, with the
same lines for the eight lane muxes left out::

   [40489000] workload: switch 0: clk_l rises 30 ps after a clk_h rising edge
   [41947000] workload: switch 2: clk_l rises 355 ps after a clk_h rising edge
   [43091000] workload: switch 4: clk_l rises 680 ps after a clk_h rising edge
   [44273000] workload: switch 6: clk_l rises 191 ps after a clk_h rising edge
   [45435000] workload: switch 8: clk_l rises 516 ps after a clk_h rising edge
   BENCH PASS
   clock_mux: PASS corr_top_tb.dut.u_clock_mux.u_phase_monitor: shortest high 0.407 ns, low 0.407 ns, longest high 0.814 ns over 124896 edges
   check-clock-mux: PASS 9 clock mux outputs without a runt or overlap

``make check-clock-mux-fails`` reports the damaged copy at every one of the nine muxes::

   BENCH PASS
   clock_mux: FAIL corr_top_tb.dut.u_clock_mux.u_phase_monitor: runt low phase of 0.109 ns from 45497.716 ns
   clock_mux: FAIL corr_top_tb.dut.u_clock_mux.u_phase_monitor: high phase of 1.169 ns from 42010.947 ns, longer than clk_l's
   check-clock-mux-fails: the damaged copy failed as expected

The long high phase comes at switch 2, where ``clk_l`` rises 355 ps after ``clk_h``, inside its high phase,
so the first ``clk_l`` pulse joins the last ``clk_h`` pulse. The runt comes at switch 8 (516 ps), where the
first ``clk_l`` pulse starts 109 ps after the last ``clk_h`` pulse has ended. Switches 0, 4 and 6 gave
neither. The testbench's own checks passed on the damaged copy: every result word equalled the model's and
every output changed on a core clock edge, because all nine muxes produced the same pulses and the
simulation has no delays. Only the monitors see this fault.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Commit 9ac189a
     - Now
   * - ``clk_l`` against ``clk_h``
     - every rising edge on a ``clk_h`` rising edge
     - 1 to 80 ps after ``clk_h`` by ``+seed``, five phases over the H to L switches
   * - Mux outputs watched
     - none
     - nine, by ``make check-clock-mux``
   * - Damaged mux
     - not run
     - runt of 0.109 ns and high phase of 1.169 ns at all nine
   * - Three sign-off runs, wall time in ``signoff run --only design,bench`` (both PASS)
     - 15.0, 5.4 and 8.6 s (29.0 s) at a load of about 6
     - 15.7, 5.6 and 8.5 s (29.7 s) at a load of about 8 (commit 54ea840); 23.8, 8.5 and 13.2 s
       (45.5 s) at f2ca0f0, where ``clk_l`` ran off the grid from the start
   * - Three sign-off runs, wall time, hand build
     - 20.4, 7.1 and 11.4 s (38.9 s) at a load of 20; 18.7, 6.6 and 9.9 s (35.1 s) at a load of 13
     - not built
   * - The same runs with the nine monitors (``make check-clock-mux``'s build)
     - not built
     - 25.4, 9.4 and 14.6 s (49.4 s) at a load of 13, all ``BENCH PASS`` with nine monitors passing

At f2ca0f0 ``clk_l`` ran off the ``clk_h`` grid from the start of every run, and the sign-off bench check
then read 45.5 s for the three runs, over its 40 s. ``clk_l`` now stays on the grid until the first H to L
switch of ``workload`` and takes the same seeded offset there, so the switches meet the same five phases
(30, 355, 680, 191 and 516 ps, printed by the sign-off run) and the three runs take 29.7 s. ``make
check-clock-mux`` and its damaged run were not repeated on that commit.

Each monitor watches both input clocks as well as the output, so the build of ``make check-clock-mux``
runs about 40% longer than the sign-off testbench. The monitors are not in the sign-off testbench, so this
does not count against its 40 s.

What was not run
----------------

The whole bench, coverage, mutant and gate-level checks of the sign-off command were not run on the new
testbench, so its mutant count and its gate-level runs with ``clk_l`` off the ``clk_h`` grid are not known.
The damaged mux was not run on the testbench of commit 9ac189a. On the ``clk_h`` grid its first ``clk_l``
pulse comes half a ``clk_h`` period after the last ``clk_h`` pulse, which no check there could see, but
this follows from the mux's timing and was not simulated. No netlist was built with the monitor file: a
synthesised netlist of the lane (``synth.v``) keeps the mux's signals as flattened names, so the bind attaches
nothing there. A mux that skips only the wait for ``clk_h`` and keeps both stages was not run.

At commit b6ad15f, with the stream's timing repair and the cases kept out of the sign-off bench's build,
``make check-clock-mux`` passed its nine monitors (shortest phase 0.407 ns, longest high 0.814 ns over
124,896 edges) and ``make check-clock-mux-fails`` failed as it must (``runt low phase of 0.109 ns`` at the
top's mux and at every lane's).
