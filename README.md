# Cluj-CORR

Cluj-CORR is the pilot-data correlator of a dual-band GNSS/INS receiver, hardened in ASAP7 for 1,227.6 MHz at the SS
corner (0.63 V, 100 C). It correlates four 4-bit I/Q sample streams against 96 tracking channels in eight identical lane
partitions (`corr_lane`, 12 channel slots each), and the top level (`corr_top`) reduces the lanes' dumps to coherent sums
and Viterbi-decoded symbols in 15 SRAMs. It runs in two rate modes (H on `clk_h`, L on `clk_l` at half the rate) and in
scan shift. The design is not signed off, and `signoff/pending` lists every open item. In this pass the lane was rebuilt from
the committed files on an empty build folder (run lane-5) and came out figure for figure as run lane-4: routed to GDS
with a router capped at six rounds, which leaves shorts and DRC violations, and its whole sign-off run is OPEN on
six checks. The top (run top-8) is placed at 35% density, its tree is built, and its repair after the tree had not
ended when this pass closed; the top is not routed. The top's clk_h timing misses its goal, and insertion delay and
skew miss their limits.

![corr_top placed at 35% density, run top-8: lanes along the north edge, SRAMs dark, the top's logic spread over the south half](runs/corr_top_place.png)

## Targets and results

Figures are from the runs named beside them, whose records are in `runs/`. The RTL of both levels is the frozen RTL of
commit ee31f8e. Run lane-5 built the lane from synthesis to GDS with the flow of 3e4f658 (`make
build/corr_lane/final.gds THREADS=8`) and repeats every figure of run lane-4 (placement of lane-3 with the flow of
0f4849a, tree with that of e06314d, repair to GDS with that of 6c03a05), so lane-4's figures below stand for the
committed files. Run top-8 placed the top with the flow of 3e4f658 on the placed lane-5's views and took its tree and
repair on the routed lane-5's views; runs top-4, top-5 and top-7 are earlier placements and trees (`runs/`). Figures
before detailed routing are estimates with placement or global-route parasitics; the lane's routed figures are read
from its extracted SPEF, as sign-off reads them.

| Target (Cluj-CORR requirements) | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, mode H, setup at SS with 5% OCV | 814.6 ps (1,227.6 MHz), 24.4 ps uncertainty | lane -64.2 ps routed (sign-off); top -100.6 ps placed at 60% density, -374.3 ps at global route; -297.0 ps placed at 35% | lane-4 and lane-5, top-4, top-5, top-8 | missed at both levels |
| Core clock, mode L | 1,629.2 ps | lane +458.1 ps routed (sign-off); top +412.0 ps placed at 60%, +262.5 ps at 35% | lane-4 and lane-5, top-4, top-8 | met in the lane; top met at placement |
| Hold at SS and FF | no negative slack | lane -9.5 ps at FF, 6 endpoints (sign-off); top -221.7 ps on 3,900 scan hops after the tree, before its hold repair, on a global route's estimate | lane-4 and lane-5, top-8 | missed |
| Insertion delay | 595 ps from the block pin through a lane's mux | about 930 ps: trunk 470.1 ps to the lane pins on a global route's estimate (340.6 ps on the placement estimate) plus 460.2 ps in the routed lane | lane-4, top-7 | missed |
| Skew | 80 ps in a level, 100 ps lane to top | lane 161.9 ps at SS with derates, routed; in the top's tree the collector's gated registers come about 140 ps before the ungated ones at FF (placement estimate) | lane-4 and lane-5, top-8 | missed; top not routed |
| Outline | 4:1, lanes in one row along north | die 962.3 x 240.8 um (0.232 mm2), 8 lanes of 111.4 x 123.7 um | top-4 | met |
| Lane utilisation | 58% | 58.31% at floorplan, 64.55% routed (`make check-utilisation-corr_lane`) | lane-4 | met at floorplan |
| Channels between lanes | at most 12 um | 10 um | top-4 | met |
| Routing layers | lane M1-M5, top M1-M7 | lane routed on M2-M5 | lane-4 | met |
| Lane routing | no DRC violation | 2,287 router violations after six rounds, 192 shorts in LVS, 35 DRC markers sampled | lane-4 | missed: the router is capped at six rounds |
| SLVT share | at most 32% of cells | lane 13.8% routed (`make check-slvt-corr_lane`) | lane-4 | met in the lane; top not counted |
| Static IR drop | 1.5% lane plus 1.5% top | lane 0.99% on VDD, 0.76% on VSS (sign-off) | lane-4 | met in the lane; top not measured |
| Cells a lane | about 26,000 | 43,358 at synthesis (TAPS = 4) | lane-1 | over the plan |
| Top's own cells | about 18,000 (limit 54,000 at synthesis) | 83,316 at synthesis, with SRAMs and lane instances | top-4 | over the limit |
| Sample register to wipe-off | at most 4 cycles, equal in all lanes | 4 cycles in all 8 lanes (`make check-latencies`) | RTL | met |
| Dump register to sum write | at most 7 cycles | 7 cycles over 48 words (`make check-latencies`) | RTL | met |
| Sustained throughput | 12 core cycles a sample, no dump lost | 12.000 and 0 (lane bench), 11.99 and 0 (top bench) | lane and top benches | met |
| Mode switch simulation | 5 switches each way, no runt, results equal to the model | top bench run `workload`: 10 switches, bit-exact after each | top bench | passes; the three top runs take 37.3 s against 40 s |
| No control output unknown after reset | four-state Icarus run of `corr_top` | 0 unknown in 4,418 samples after the resets (`make check-four-state`) | RTL | met |
| Scan shift of the routed netlists | every chain flushed, no mismatch | lane: 2 chains of 6,741 flops, 0 mismatches (`make check-scan-shift-corr_lane`) | lane-4 | met in the lane; top: 3 of 4 chains cut in top-5's tree stage |
| Coverage | 90% lines and branches | lane 99.6% and 99.4%, top 96.1% and 92.9% | signoff coverage | met |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | lane 30 of 30 and 20 of 20; top 26 of 30 and 16 of 20 on the RTL of 1c46666 | signoff mutants | met |

### Whole sign-off run of the lane (runs lane-4 and lane-5)

`signoff run -j 4 --record signoff/corr_lane.toml` on the routed lane of run lane-5 took 45 minutes and wrote the
same figures to `runs/signoff.csv` as run lane-4's. Its verdict is SIGNOFF OPEN: 20 checks pass, and six are open,
each on a row of `signoff/pending` (routing, drc, lvs, slack, clocks, electrical):

| Check | Result on lane-4, repeated by lane-5 |
|---|---|
| Setup, func_h at SS | -64.2 ps on 255 endpoints, the slot clock gates' enables first; func_l +458.1 ps, scan_shift +302.8 ps |
| Hold | -9.5 ps at FF in every mode (6 endpoints, QN to SI); at SS +19.9 ps, and shift hold at SS now met |
| Routing, DRC, LVS | 2,287 router violations after six rounds, 575 shorts traced in routing and 192 in LVS, no open net; 35 DRC markers (M4, M5 and V4 spacing) in the sampled windows |
| Clocks | clock slew 226.0 ps at TT against 60 ps (492 of 13,488 pins); the lane's tree: insertion 460.2 ps, skew 161.9 ps at SS (limit 80 ps) |
| Electrical | 267 pins over the 0.32 ns slew limit at SS (worst 0.459 ns), 72 at TT, 81 at FF |
| IR drop, power | 0.99% on VDD and 0.76% on VSS, against 1.5%; 22.66 mW on the workload at TT |
| Structure, crossings, bench, coverage, mutants, equivalence, gate-level simulation, grid, corners, parasitics, constraints | pass |

The top is not signed off in this pass: run top-5 has its tree and global route (`runs/top_5.rst`), and its detailed
route was stopped in its second round, so the top has no GDS, no whole sign-off run, no IR figure and no flat timing,
and `make signoff` has not been run from a clean clone. Run top-6 took the tree stage again with the scan restitch
fix and the slew repair, to -177.6 ps of setup and met hold after the tree (`runs/top_6.rst`), and stops there. Run
top-7 (`runs/top_7.rst`) places the top again at 35% density, which spreads its logic over the south half at the cost
of placed setup (-317.5 ps against -100.6 ps), and finds that the clock trunks reach the lane pins about 115 ps later
on a global route than on the placement estimate that balanced them. Its repair after the tree, on a global route,
was stopped unfinished after two and a half hours, with its worst setup (-669.5 ps) and hold (-425.4 ps) at scan hops
between hclk and smp_clk flops. Run top-8 (`runs/top_8.rst`) orders the chains by clock domain, which removes those
hops; its repair after the tree read -404.6 ps of setup at the first flop of a chain, an smp_clk flop fed from
`scan_in[16]`, and -221.7 ps of hold on 3,900 scan hops from the collector's clock-gated registers to ungated ones,
which the tree builder had not balanced. The flow now starts and ends every chain on core flops and puts delay
buffers ahead of early clock gates (`flow/corr_top_gates.tcl`). Run top-9 (`runs/top_9.rst`) took top-8's placement
through the tree with both changes (flow of afe639c): after the repair's setup pass it reads -192.3 ps (worst at a scan output) against
top-8's -404.6 ps, and hold before its repair -131.2 ps on 3,457 endpoints against -221.7 ps on 3,900. Neither
run's hold repair had ended when this pass closed, so neither wrote a repaired tree.
The routed lane's cells are drawn in `runs/corr_lane_route.png`, and run top-5's global-routed top in
`runs/corr_top_grt.png`.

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
