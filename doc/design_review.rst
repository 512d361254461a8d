=============
Design review
=============

The plan was reviewed before design work began, against the Cluj-CORR
requirements and the plan alone. Each finding below was shown with a worked
case. Findings R1 to R13 came from the first reading, S1 to S5 from a second
reading of the corrected plan, and L1 to L3 from the top testbench's runs
during the design. The fixes are part of the specification. A covering run
marked "planned" does not exist yet. A run that exists but does not pass yet
stands with its reason in ``signoff/pending``. A finding stays open until
every run that covers it has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A rate-1/2 decision needs both symbols of a pair, so the sign for the
       first symbol of an E1 pair exists only after the second symbol has
       ended, and a single hold per channel has by then been overwritten by the
       second symbol.
     - High
     - Two data-prompt holds per channel, decisions per symbol pair, coherent
       intervals that end on pair boundaries, and a buffer closed for readout
       only after its last pair is joined. The block interleaver is not undone,
       for lack of memory, and a per-channel bit selects the symbol's own hard
       decision instead.
     - Top testbench runs ``review`` (an E1, an E5a and an E5b channel decoded,
       and a twin of each with hard decisions, against the model, with 20
       decoded bit words compared) and ``workload`` (four E1 channels decoded
       and the other 92 with hard decisions), and the model test
       ``test_hard_decision_and_ignored_decision``. Since the top bench was
       cut to three runs, ``workload`` ends before any channel has four symbol
       pairs, so no decoded bit word is compared under full load, and its
       decoded channels show only the joined sums of their first interval
       (``signoff/pending``, ``top_bench_workload_decoder_words``).
   * - R2
     - E5 data and pilot are in quadrature and E1 CASM sends data minus pilot,
       so an unturned join gives about 1.41 times the pilot prompt at 45
       degrees on E5 and nearly zero on E1.
     - High
     - A programmed quarter-turn per band (180 degrees for E1, 90 degrees for
       E5) is applied to the data prompt before the soft symbol is taken and
       before the join.
     - Model tests ``test_r2_joined_prompt_e1_and_e5`` and
       ``test_r2_fails_without_quarter_turn``, and the top testbench run
       ``review``, which requires the joined prompt of each band to be 1.8 to
       2.2 times the pilot prompt and within 10 degrees of its phase. The
       decoded E5a channel of that run ends no interval after its first, so
       its joined prompt is compared with the model but not judged, and the
       E5a band is judged on its hard-decision twin.
   * - R3
     - An E5a symbol adds 20 dumps and needs 29 signed bits against a 16-bit
       hold. Full-width holds in the sum SRAMs need 264 rows of a 256-row
       macro, and two channels sharing a row lose updates because the macro has
       no write mask.
     - High
     - The holds are collector flops, two per channel, 16-bit I and Q, with a
       programmed right shift into the hold and the same left shift at the
       join, all in the reference model.
     - Model test ``test_r3_full_scale_e5a_symbol``, and the top testbench runs
       ``review`` (a full-scale E5a symbol at a hold shift of 0, which must
       reach the hold limit) and ``workload`` (E5a at a shift of 15), both
       against the model. The symbol is 20 epochs of short codes, not the
       29-bit symbol of a 1 ms epoch.
   * - R4
     - Data and pilot need different register-2 sequences at the same time, so
       with two 14-stage registers a slot gets either the pilot taps or the
       data prompt wrong.
     - Medium
     - Three 14-stage registers per slot: register 1 shared, register 2 for
       data and register 2 for pilot.
     - Lane testbench run ``e5_gold`` and model test
       ``test_gold_against_direct_registers``, with two register settings.
   * - R5
     - A full-scale 4 ms E1 epoch of 409,200 samples reaches 13.1 million with
       magnitude-32 terms (26.2 million at the plan's bound of 64), above the
       8.39 million that 24 signed bits hold.
     - Low
     - 26-bit accumulators and dump words.
     - Lane testbench runs ``e1_full_scale`` (a matched 409,200-sample E1
       epoch) and ``e1_crossing`` (the shortest code whose prompt passes 24
       bits), both run by hand, and the model test
       ``test_full_scale_e1_epoch``.
   * - R6
     - At an H to L switch the FIFO holds samples of both rates and the lanes
       step them all with one increment. The code error grows by 0.1 chip per
       misstepped sample and depends on the asynchronous phase of ``rate_sel``,
       so no model can match it.
     - High
     - ``smp_rate`` tags every sample and is written with it into a 33-bit FIFO
       word. A lane steps its NCOs once for a 102.3 Msps sample and twice for a
       51.15 Msps sample.
     - Top testbench run ``workload``, in which the front end changes rate one
       to three samples away from each of ten switches, against the model, and
       lane testbench run ``rate_skip``.
   * - R7
     - ``core_rst_n`` alone with write pointer 37 and read pointer 35 replays
       35 used samples, ``smp_rst_n`` alone makes the core see 93 entries, and
       a core reset while an AHB write waits leaves ``ahb_hreadyout`` low or
       lands the write after the reset.
     - High
     - Each crossing is reset as a unit, each side receiving a synchronised
       copy of the other side's reset. Samples that arrive during a core reset
       are dropped and counted, and a core-side access that is pending or
       arrives during a core reset ends with ERROR.
     - Top testbench run ``resets``, which applies ``ahb_hresetn``, then
       ``smp_rst_n``, then ``core_rst_n``, each alone in mid-traffic, with an
       access pending and an access in the first cycle after each release, and
       lane testbench run ``core_reset``. The run puts ``hclk`` and the core
       clocks on one 2.502 ns grid, so the bus reset is no longer applied at
       free clock phases (``signoff/pending``, ``top_bench_bus_reset_phases``). Its six
       channels leave channel 30 unprogrammed, so the slot and collector
       registers read after the core reset, which are channel 30's, no longer
       show that the reset clears what was written. Only the global registers
       show it.
   * - R8
     - A result word in flight while the top's mux moves to ``clk_l`` is taken
       twice by a receiver still on ``clk_h``, and in the L to H switch every
       other word is lost.
     - High
     - ``res_valid`` is held low across the switch, and ``res_mode`` changes
       only inside that gap (tightened by S1 and S2).
     - Top testbench run ``workload``, whose receiver follows ``res_mode``
       late through ten switches and checks every word against the model. A
       switch that does not stall a word waits at most 4 turns for a readout,
       so in the run recorded in the specification only four of the ten
       switches had a readout in flight.
   * - R9
     - Each switch leaves about three more samples in the FIFO that the wheel
       can never drain, so about 20 switches overflow it, and a 1 ppm rate
       offset would fill it in under a second.
     - Medium
     - At each resume the samples of the halt are discarded and a skip turn
       advances every slot by their steps, with the count reported and applied
       by the model. The same skip serves at a programmed FIFO level. The front
       end and both PLLs share one reference, and the FIFO has 16 entries.
     - Top testbench runs ``workload`` (one skip event per switch, and a
       FIFO level after each of ten switches no more than one above the level
       before) and ``review`` (front end 1.5% fast, a skip at the skip level
       about every 170 turns). Exact equality of the FIFO level is not checked,
       because the front end's own rate change moves it.
   * - R10
     - About 11,000 state flops as scan flops take about 4,000 um2, so the
       first 84 x 88 um lane at 58% would leave 0.06 um2 for each other cell.
     - High
     - Lane about 92 x 104 um (9,500 um2) and outline about 816 x 204 um,
       replaced by the measured area after the first synthesis.
     - The floorplan script sizes the lane from its synthesised area, and
       ``make check-floorplan`` checks the placed lane's utilisation. In run
       ``lane-1`` the core came out at 58.0% and the placed lane at 59.6%.
   * - R11
     - Choosing among 96 phases, looking up sine and cosine and forming two
       sums of 24 x 8 products does not fit in the roughly 600 ps that a single
       rotation cycle leaves.
     - High
     - Dump path of lane output, staging flop, collector input, three rotator
       stages with the sum read issued in the second, and the add driving the
       SRAM write data, 7 cycles in total.
     - Planned: a top testbench assertion of at most 7 cycles from dump
       register to sum write, and the collector's placed timing at SS on the
       present RTL. Run ``top-1`` placed an earlier revision, which missed
       ``func_h`` by up to 445.8 ps into and out of the collector, so this
       finding stays open.
   * - R12
     - With 30 ps of spread on each side and 40 ps between the means, the
       lane-to-top skew reaches the 100 ps limit in mode H, and any mismatch of
       the separate ``clk_l`` trunk adds to it.
     - Medium
     - At most 10 ps between the lanes' and the top's mean latency and 10 ps
       between trunk branches, with the ``clk_h`` and ``clk_l`` trunks built as
       one mirrored pair and skew measured with derates in both modes
       (tightened by S5).
     - Planned: the project's skew and insertion-delay script in both modes
       after the top's clock tree, and flat timing across the hierarchy.
       Neither the clock trees nor these scripts exist yet.
   * - R13
     - The FIFO, staging flops and aiding state come to about 7,400 flops, and
       the 2,006 macro inputs need two to five hold buffers each, none of which
       the 18,000-cell top estimate includes.
     - Medium
     - The FIFO cut to 16 entries, the top planned at about 24,000 cells with
       about 4,000 hold buffers at placement, and a strip kept free along each
       macro's pin edge.
     - The top's synthesis in run ``top-1``, with 76,566 cells against the
       planned 24,000 (see the specification's cell counts), so this finding
       stays open. Planned: the hold-buffer count after the top's timing
       repair, which has not been run.
   * - S1
     - A result word is offered and ``res_ready`` is low when a switch starts.
       If ``res_valid`` is simply dropped, the word is withdrawn and may be
       lost, and if the clock changes under it, the receiver may take it on the
       wrong clock.
     - High
     - The switch first stops loading new result words and waits for the
       offered one to be taken while samples continue, and only then halts the
       wheel. Status: fixed in the specification and the RTL.
     - Top testbench run ``workload``, in which one switch each way starts
       while the receiver holds the offered word for 200 ns. The word must not
       be withdrawn or changed, and ``res_mode`` must not change before it is
       taken.
   * - S2
     - The result stream restarts on the new clock in the cycle after
       ``res_mode`` changes, before the receiver has moved its own clock, so
       the first words are sampled on the old clock.
     - High
     - ``res_valid`` is held low and ``res_ready`` ignored for 32 cycles of the
       new clock after ``res_mode`` changes. Status: fixed in the specification
       and the RTL.
     - Top testbench run ``workload``, which requires ``res_valid`` to stay
       low for 32 cycles of the new clock after ``res_mode`` changes at each of
       ten switches, with a receiver that moves its clock several cycles
       late.
   * - S3
     - With dump valid and ready each registered at the lane edge and again
       under the lane, a level ready reaches the lane two cycles late, so the
       lane sends words that the top cannot take or takes one word twice.
     - High
     - One outstanding dump word per lane, a valid pulse of one cycle, a
       one-word capture register per lane in the collector, and an accept pulse
       of one cycle back. Status: fixed in the specification and the RTL.
     - Top testbench run ``workload``, in which lanes 2k and 2k + 1 dump to sum
       macro k at the same time, no dump may be lost and the two channels of
       each aligned pair must send the same number of bit-exact sums, and lane
       testbench run ``dump_pressure``.
   * - S4
     - With the planned 550 ps clock latency, a result register launches about
       600 ps after the clock edge at the pin, so 367 ps of output delay leaves
       no time within the 814.6 ps period when it is timed against the pin.
     - High
     - The result ports are budgeted against the mean clock arrival at their
       registers, and the receiver is clocked by a clock matched to the block's
       insertion delay in each mode and corner. Status: fixed in the
       specification and the constraints.
     - The result-port budgets in the top's constraints, timed from the mean
       clock arrival. Planned: the sign-off timing at SS and FF in both modes,
       which needs the clock trees and routing that do not exist yet.
   * - S5
     - About 500 ps of the 550 ps lane and top latency is not shared, because
       each lane and the top have their own mux, so 5% early and late derates
       alone part two balanced trees by about 50 ps and the nominal skew budget
       leaves no room for them.
     - High
     - The 100 ps lane-to-top budget keeps 50 ps for derates and holds the
       nominal terms to 50 ps: 15 ps of spread on each side, 10 ps between the
       mean latencies and 10 ps between trunk branches. Status: fixed in the
       specification.
     - Planned: the project's skew and insertion-delay script in both modes
       after the top's clock tree. Neither exists yet.
   * - L1
     - A mode switch that waits for the collector's joins and the decoder's
       queue as well as the lane boundary halts the wheel for 250 to 470 ns
       while a readout is in flight, so at 51.15 Msps the FIFO overflows and
       the results after the switch cannot be compared with the model.
     - High
     - The switch waits only until no dump word is between the lane outputs
       and the collector input. The collector, decoder and sync unit run on
       the top's own mux clock, which stops and restarts cleanly, so their
       work is carried across the switch. Status: fixed in the specification
       and the RTL.
     - Top testbench run ``workload``, whose ten switches run under the load
       of 96 channels and must raise no FIFO overflow. Four of them had a
       readout in flight in the run recorded in the specification.
   * - L2
     - A symbol pair takes the decoder about 30 cycles and a queue of six
       pairs held them, so when many channels end their pairs together, as in
       a workload whose channels start on one sync turn with equal code
       phases, pairs were refused and joined with their own hard decisions
       instead of the decoder's, and the joined prompts differed from the
       model's.
     - Medium
     - One pending entry a channel in place of the queue, served round-robin,
       which every pair enters in the cycle it arrives. The collector keeps at
       most one pair a channel outstanding, and a decision comes at most
       3,552 cycles after its pair, far inside an epoch. Status: fixed in the
       specification and the RTL.
     - Top testbench runs ``workload``, ``resets`` and ``review``, which
       require no overrun pair in ``VIT_STATUS`` at the end of the run and
       joined prompts equal to the model's.
   * - L3
     - The top testbench's ``review`` run passes on the RTL as Verilator reads
       it and fails on the RTL as Yosys reads it, which the sign-off mutant
       check simulates before it draws any mutant. At a tie of four survivors
       at metric 0 the decoder returns the complementary pair of decision
       signs for channels 0 and 12, so their joined prompts lose the data part
       (21 result mismatches and 7 wrong decoded bits).
     - High
     - ``corr_viterbi_engine`` wrote its decision register through a variable
       part-select. Yosys reads that write as a shifted mask and a read of the
       four new decisions at a negative offset, and Verilator 5.046 wraps a
       negative offset into the vector, so in that reading only decisions 0
       to 3 were ever set. Each nibble of the register now has its own decoded
       write enable, with the same function, and the Yosys reading of the
       whole design holds no other read at a negative offset. Synthesis maps
       the shift to gates, so the netlist is not expected to carry the fault,
       but no netlist of the top has been simulated yet. Status: fixed in the
       RTL.
     - The sign-off mutant check of ``corr_top``, whose runs with no mutant on
       all passed on the fixed RTL with the earlier five-run bench, and the
       top's gate-level simulation, which has not run yet because the top has
       no netlist. The present ``review`` run uses shorter codes (3 chips for
       E1, 4 for E5a), and whether it still reaches the tie of four survivors
       has not been checked. The three-run bench has not been through the
       mutant check yet.
   * - L4
     - The insertion budget gives the top's trunk 230 ps from the south-centre
       pins to the lane clock pins. Laid with buffers at the pin, at the
       centre of the lane row and at three levels of equal arms, the trunk
       reaches the lane pins at 303 to 331 ps at SS, and at 321 to 324 ps
       with a repeater every 120 um. With the lane's own 406.5 ps, a lane
       register is clocked at about 730 ps against the 595 ps limit.
     - High
     - None yet. The trunk crosses about 590 um at 0.63 V, and the lane's mux
       and gated branches take most of the rest. Status: open, listed in
       ``signoff/pending`` (``insertion_delay``).
     - Runs lane-2 and top-3, estimated before routing; ``make
       check-clock-tree`` on the routed levels.
   * - L5
     - At 58% utilisation on four routing layers (M2 to M5), with M5 straps
       every 2.976 um stacking vias through M3 and M4 at each crossing of the
       M2 rails, the lane's detailed routing left 57,837 violations after its
       first optimisation pass.
     - High
     - The straps now stand every 11.904 um, and hold repair on the global
       route uses the tree stage's 6 ps margin. The first pass then left
       57,017 violations. Global routing now keeps back 30% of M2, 20% of M3
       and 5% above, and the lane's clocks may use M2 and M3: the global
       route has no overflow at that reserve, and the first pass left 35,646
       violations, 306 after 14 rounds, which took 2 hours 26 minutes. The
       lane's route stage now stops after 6 rounds, and its ECO stage routes
       for 30: in run lane-11 that left 7 violations, all against the supply
       grid, and routing their nets again left 6 (run lane-12), each at a
       via stack of the grid under the M5 straps. Status: open, the lane
       does not route clean.
     - Runs lane-2 (attempts 2 and 3), lane-3, lane-11 and lane-12.
