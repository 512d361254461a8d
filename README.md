# Cluj-CORR

Cluj-CORR is the pilot-data correlator of a dual-band GNSS/INS receiver, hardened in ASAP7 for 1,227.6 MHz at the SS
corner (0.63 V, 100 C). It correlates four 4-bit I/Q sample streams against 96 tracking channels in eight identical lane
partitions (`corr_lane`, 12 channel slots each), and the top level (`corr_top`) reduces the lanes' dumps to coherent sums
and Viterbi-decoded symbols in 15 SRAMs. It runs in two rate modes (H on `clk_h`, L on `clk_l` at half the rate) and in
scan shift. The design is not signed off, and `signoff/pending` lists every open item. In this pass (runs lane-3 and
top-4) the lane is routed with a router capped at six rounds, which leaves DRC violations, and the top stops before
detailed routing; the top's clk_h timing misses its goal by about 60 ps, and insertion delay and skew miss their limits.

![Placed corr_top, run top-4](runs/corr_top_place.png)

## Targets and results

Figures are from the runs named beside them, whose records are in `runs/`. The RTL of both levels is the frozen RTL of
commit ee31f8e. Run lane-3 was routed with the flow of commit d575cb2 and filled and finished with that of ded2ef1;
run top-4 was placed with the flow of 0f4849a and took its tree stage with that of 419e650. The scan restitch fix of
9a795cc came after both runs. Figures before detailed routing are estimates with placement or global-route parasitics, and the
top's figures after the tree rest on the lane's tree-stage views (`LANE_VIEW_DB=4_cts.odb`), not the routed lane's.

| Target (Cluj-CORR requirements) | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, mode H, setup at SS with 5% OCV | 814.6 ps (1,227.6 MHz), 24.4 ps uncertainty | lane +3.6 ps at global route; top -100.6 ps placed, -148.3 ps after the tree (registers -93.1 ps) | lane-3, top-4 | lane met before detailed routing; top missed (placement goal -41 ps) |
| Core clock, mode L | 1,629.2 ps | lane +477.7 ps, top +412.0 ps placed | lane-1, top-4 | met at placement |
| Hold at SS and FF | no negative slack | lane +6.0 ps at global route; top +3.7 ps after the tree | lane-3, top-4 | met before detailed routing |
| Insertion delay | 595 ps from the block pin through a lane's mux | about 746 ps estimated: trunk 342.3 ps to the lane pins plus 403.4 ps in the lane | lane-3, top-4 | missed (estimate before routing) |
| Skew | 80 ps in a level, 100 ps lane to top | lane 108.6 ps with derates, estimated on the tree stage | lane-3 | missed; top not measured |
| Outline | 4:1, lanes in one row along north | die 962.3 x 240.8 um, 8 lanes of 111.4 x 123.7 um | top-4 | met |
| Lane utilisation | 58% | 58.3% at floorplan, 59.6% placed, 64.3% after the tree, hold repair and global route | lane-3 | met at floorplan |
| Channels between lanes | at most 12 um | 10 um | top-4 | met |
| Routing layers | lane M1-M5, top M1-M7 | lane routed on M2-M5 | lane-3 | met |
| Lane routing | no DRC violation | see the lane's sign-off run below | lane-3 | missed: the router is capped at six rounds |
| SLVT share | at most 32% of cells | lane 9.0% placed (`make check-slvt`) | lane-2 | met in the lane; top not counted |
| Static IR drop | 1.5% lane plus 1.5% top | see the lane's sign-off run below | lane-3 | top not measured |
| Cells a lane | about 26,000 | 43,358 at synthesis (TAPS = 4) | lane-1 | over the plan |
| Top's own cells | about 18,000 (limit 54,000 at synthesis) | 83,316 at synthesis, with SRAMs and lane instances | top-4 | over the limit |
| Sample register to wipe-off | at most 4 cycles, equal in all lanes | 4 cycles in all 8 lanes (`make check-latencies`) | RTL | met |
| Dump register to sum write | at most 7 cycles | 7 cycles over 48 words (`make check-latencies`) | RTL | met |
| Sustained throughput | 12 core cycles a sample, no dump lost | 12.000 and 0 (lane bench), 11.99 and 0 (top bench) | lane and top benches | met |
| Mode switch simulation | 5 switches each way, no runt, results equal to the model | top bench run `workload`: 10 switches, bit-exact after each | top bench | passes; the three top runs take 37.3 s against 40 s |
| No control output unknown after reset | four-state Icarus run of `corr_top` | 0 unknown in 4,418 samples after the resets (`make check-four-state`) | RTL | met |
| Coverage | 90% lines and branches | lane 99.6% and 99.4%, top 96.1% and 92.9% | signoff coverage | met |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | lane 30 of 30 and 20 of 20; top 26 of 30 and 16 of 20 on the RTL of 1c46666 | signoff mutants | met |

### Whole sign-off run of the lane (run lane-3)

`signoff run -j 8 signoff/corr_lane.toml` on the routed lane of run lane-3 (frozen RTL, router capped at six rounds)
took 31 minutes. Its verdict was SIGNOFF FAIL, in part because rows of `signoff/pending` stood for checks that now pass
(antenna, macros, placement, grid, equiv, rtl, gatesim, power, ir, corners, parasitics, sdc, exceptions); those rows
are removed. What fails is listed in `signoff/pending`:

| Check | Result on lane-3 |
|---|---|
| Setup, func_h at SS | -64.4 ps on 60 endpoints, all clock-gate enables, which the flow's own timing leaves untimed (the flow read +75.7 ps) |
| Hold | -7.3 ps at FF in func_h and func_l (6 endpoints); -54.1 ps at SS in scan_shift, scan_en to SE (24 endpoints) |
| Routing, DRC, LVS | 3,198 router violations left after six rounds; 230 shorts and 2 opens traced; M4, M5 and V4 spacing in the sampled DRC windows |
| Clocks | clock slew 301.6 ps at TT against 60 ps; the lane's tree: insertion 474.4 ps, skew 171.5 ps at SS (limit 80 ps) |
| Electrical | 461 pins over the 0.32 ns slew limit at SS; scan_en has no port buffer |
| Structure, scan | scan_in[0] and scan_in[1] unread: the tree stage's restitch dropped the chains' head nets (fixed in the flow, lane not rebuilt) |
| Crossings | the core reset into the clock mux's synchronisers has no entry for scan_shift |
| IR drop, power | 0.99% on VDD and 0.76% on VSS, against 1.5%; 22.6 mW on the workload |
| Bench, coverage, mutants, equivalence, gate-level simulation | pass |

The top is not routed in this pass: run top-4 stops at global routing, so the top has no GDS, no whole sign-off run,
no IR figure and no flat timing, and `make signoff` has not been run from a clean clone. The routed lane's cells are
drawn in `runs/corr_lane_route.png`.

The RTL is frozen at commit ee31f8e. After it, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

## Building and testing

You need the `signoff` command installed on the machine (the project's sign-off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Make `build/` a link to a scratch folder if you want runs to survive a clean checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane's flow through placement, the floorplan and scan check (and its planted failure), and `signoff run --early` on both levels. `.ci/run` calls it. |
| `make` | Synthesises and places both levels, lane first, and writes the lane's abstract and timing views. |
| `make lane-place`, `make top-place` | One level through placement; every stage saves a database under `build/LEVEL/`. |
| `make lane-final`, `make top-final` | One level through the clock tree, repair, global and detailed routing, the final files (netlist, DEF, SPEF) and GDS. The top takes the routed lane's abstract and timing views; `LANE_VIEW_DB=4_cts.odb` lets it start on the lane's tree-stage views instead. |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, then `make checks`. It takes hours and runs outside CI. |
| `make checks`, `make checks-fails` | The project's own checks (four-state simulation, fixed latencies, SLVT share, utilisation and layers, scan shift, flat timing), and each one's run on a damaged input, which must fail. `make check-clock-tree` judges insertion delay and skew. |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers (clock mux, clock gate, synchronisers, SRAMs), `lane/`, `top/` |
| `model/` | The bit-exact Python reference model and its pytest tests |
| `tb/` | The lane and top testbenches with their SystemVerilog reference packages, and simulation models of the kit cells and SRAMs |
| `tests/cases/` | Programmed codes and vectors written by the project, with their generator |
| `sdc/` | Constraints by level and mode (`func_h`, `func_l`, `scan_shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pin-order files |
| `scripts/` | The project's own checks |
| `designs/`, `signoff/` | Sign-off configuration, the locked limits, and the list of open items |
| `doc/` | Specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | The table of runs and a record of each run that decided something |
