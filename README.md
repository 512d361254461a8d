# Cluj-CORR

Cluj-CORR is the pilot-data correlator of a dual-band GNSS/INS receiver, hardened in ASAP7 for 1,227.6 MHz at the SS
corner (0.63 V, 100 C). It correlates four 4-bit I/Q sample streams against 96 tracking channels in eight identical lane
partitions (`corr_lane`, 12 channel slots each), and the top level (`corr_top`) reduces the lanes' dumps to coherent sums
and Viterbi-decoded symbols in 15 SRAMs. It runs in two rate modes (H on `clk_h`, L on `clk_l` at half the rate) and in
scan shift. The design is not signed off, and `signoff/pending` lists every open item. Both levels are routed to
GDS. The flow routes each level for 30 rounds (the lane in its ECO stage) and then routes the nets of any
violation left again, keeping the pass with the fewest (`flow/route_clean.tcl`). The lane of run lane-12 ends with
6 router violations, all at the supply grid's via stacks under its M5 straps, and one M3 gap under 18 nm, at
(26.338, 67.500) um between net3390 and VSS; the top of run top-20 was routed to no violation, and its GDS holds
no M1 to M3 gap of its own, only the lane's one gap in each of its eight lane instances (`make
check-metal-spacing-LEVEL`, which measures every gap on the whole die, where the flow's KLayout deck and so
sign-off's drc check leave out gaps beside short edges; `runs/lane_12.rst`, `runs/top_20.rst`). The lane's whole
sign-off run is SIGNOFF OPEN with 21 checks passing (routing, lvs, slack, clocks and electrical open). The top's
tree stage now repairs the nets that its clock gate split spreads over the copies, with scan_en free, which the
earlier flow left unrepaired (run top-19: 2,880 pins over the slew limit at SS, the worst 5.151 ns at the copies'
test-enable pins). Run top-20 is the top laid out again with both changes, on lane-12; it has had `signoff run
--only` runs of its LVS, timing, clock and electrical checks, and no whole sign-off run; its routing check passes, and its
drc check with seed 2 was stopped unfinished. The Makefile writes LEF and Liberty views for the lane only, and the top's own are not built.
Both levels still miss clk_h setup, insertion delay and skew, and the top misses hold. The top's RTL has been
repaired for seven faults that port-level tests found (see the end of the next section). The figures below
are top-20's where it has them, with top-19's (the same RTL, the gates split but their test-enable nets not
repaired, routed for three rounds) and top-15's (the RTL before the repair) beside them.

Run top-13 is `make signoff` on a clean clone of commit 6650b65 (RTL of 7d3f1c1): the lane (run lane-6, every figure
equal to lane-5's) and the top from synthesis to GDS (`runs/top_13.rst`). Its whole sign-off run of the top, made
again alone, ended SIGNOFF FAIL with 17 checks passing and the IR drop met. Run top-15 (commit a0c5bf4,
`runs/top_15.rst`) places the top's clock gates before the tree builder, which had moved them away from the leaf
buffers it laid for them, and balances the scan clock in shift: in its sign-off run clk_h setup reads -405.2 ps and
hold -132.3 ps at FF against top-13's -450.2 and -279.8 ps. Its whole sign-off run, made alone with `--record`, ended
SIGNOFF OPEN with 20 checks passing, the top's first run that is not FAIL, and scan shift passes there. The
picture below is top-20's routed top (`runs/top_20.rst`); top-19's is `runs/corr_top_19_route.png`, top-18's
`runs/corr_top_18_route.png` and top-15's `runs/corr_top_route.png`. The routed lane of run lane-12 is drawn in
`runs/corr_lane_12_route.png`.

![corr_top routed, run top-20: lanes along the north edge, SRAMs dark, flops blue, buffers orange, the top's logic spread over the south half](runs/corr_top_20_route.png)

## Targets and results

Figures are from the runs named beside them, whose records are in `runs/`. Run lane-12 is `make lane-clean lane-final THREADS=12` at commit b94d1a1 on lane-11's ECO-stage database, then the lane's views and clock-tree files, `make check-metal-spacing-corr_lane` and the lane's whole sign-off run (`signoff run --record -j 3 signoff/corr_lane.toml`, default folder) with `signoff run --only drc --seed 3` beside it (`runs/lane_12.rst`). Run top-20 is `make top-final THREADS=12` at commit b28149f on lane-12's files and views, from synthesis kept from an earlier build, with `signoff run --only routing,lvs,parasitics,slack,clocks,electrical -j 8` and `signoff run --only drc --seed 2 -j 3` in folders of their own, `make check-metal-spacing-corr_top` and `make check-clock-tree`; it has no whole sign-off run, and `make result-port` and `make check-flat-timing` have not run on it (`runs/top_20.rst`). Run lane-11 is `make build/corr_lane/5_route.odb THREADS=12` on a new machine with the flow of commit 6c91fc1 (its route stage's comments aside), then the ECO stage of commit 98bd6ba (`make build/corr_lane/5_3_eco.odb THREADS=12`, 30 rounds) and the first pass of its clean stage, with gaps measured by `scripts/checks/metal_spacing.py` of commit 09bf8c7 on probe streams; its ECO-stage database is drawn in `runs/corr_lane_11_eco.png` (`runs/lane_11.rst`). Run lane-10 is `make lane-route THREADS=12` at commit 9ac189a with `flow/global_route.tcl` of 6534cb0, then `make lane-final lane-views THREADS=8`, and equals lane-9 at every stage (`runs/lane_10.rst`). Run top-17 is `make top-cts THREADS=8` on the RTL of merge 80c795e, and run top-18 `make top-place THREADS=8` at d8f5c2a and `make top-cts THREADS=6` at 8160237, both on lane-10's views; top-18's tree-stage database is drawn in `runs/corr_top_18_cts.png` (`runs/top_17.rst`). Run top-18 was then routed by `make top-final THREADS=12` at commit a5d1dec, whose global route keeps no reserve on M4 to M7 at the top, and its sign-off was made as `signoff run --only` runs on commits 4fdd447 (design checks) and a5d1dec (the routed top); its clock-tree figures come from `make check-clock-tree` (`runs/top_18.rst`). Run top-19 is `make top-final THREADS=12` at commit 19f53db on top-18's placement and lane-10's views, put through one whole sign-off run (`signoff run --record -j 8 signoff/corr_top.toml`, beside `make check-clock-tree`, `make result-port` and `make check-flat-timing`), which ended SIGNOFF OPEN, after the lane's whole run on lane-10 (`signoff run --record -j 4 signoff/corr_lane.toml`, with lane-10's figures) (`runs/top_19.rst`). The coverage and mutant figures of the repaired RTL come from `signoff run --only lock,design,bench,coverage,mutants,size` at commit 4fdd447. Run lane-9 is `flow/eco.tcl` and `flow/final.tcl` of commit c35d508 on run lane-8's routed lane (`make top-final THREADS=12` at commit 9faadac), at 8 threads, with its whole sign-off run on its files; lane-9's picture is `runs/corr_lane_9_route.png`. Runs lane-6 and top-13 are `make signoff
THREADS=12 SIGNOFF_JOBS=12` on a clean clone of commit 6650b65, whose RTL is that of 7d3f1c1. Run top-15 is `make
top-final THREADS=12` at commit a0c5bf4 on lane-6's views, with the same RTL: its flow is that of the committed files
(later commits change records, and add `flow/cts_split.tcl` outside the build); its whole sign-off run was made alone on its routed database in a checkout
of 16351f6, and its insertion and skew figures come from `scripts/clock_tree.tcl` run by hand on that database. Runs lane-5 (flow of 3e4f658) and lane-4 gave the lane
the same figures on 8 threads. The top of run top-11 was built stage by stage from the frozen RTL of commit ee31f8e
with the flows of 3e4f658 to 97f75ae (`runs/top_11.rst`). Figures before detailed routing are
estimates with placement or global-route parasitics; routed figures are read from the extracted SPEF.

| Target (Cluj-CORR requirements) | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, mode H, setup at SS with 5% OCV | 814.6 ps (1,227.6 MHz), 24.4 ps uncertainty | lane -51.6 ps on 7 endpoints after the ECO stage (lane-12, sign-off), -52.0 ps on 4 in lane-9, -64.2 ps on 255 before it (lane-4 to lane-8); top -241.3 ps routed in top-20 (sign-off, 4,279 of 57,249 endpoints; -51.5 ps at TT), -249.9 ps routed in top-19 (sign-off, 5,384 of 57,259 endpoints; -57.7 ps at TT, met at FF), -390.8 ps in top-18 and -405.2 ps in top-15 (sign-off), -450.2 ps in top-13 (sign-off), -372.2 ps in top-11; -219.9 ps placed at 35% density, -331.2 ps with the repaired RTL (top-18); -100.6 ps placed at 60% | lane-12, lane-9, lane-4 to lane-8, top-20, top-19, top-18, top-15, top-13, top-11, top-4 | missed at both levels |
| Core clock, mode L | 1,629.2 ps | lane +458.1 ps routed (sign-off); top +412.0 ps placed at 60%, +262.5 ps at 35% | lane-4 and lane-5, top-4, top-8 | met in the lane; top met at placement |
| Hold at SS and FF | no negative slack | lane met after the ECO stage, +2.5 ps worst (lane-12, sign-off), +3.5 ps in lane-9, -9.5 ps at FF on 6 endpoints before it (lane-4 to lane-8); top -36.9 ps at SS (14 endpoints, from `smp_data`) and -52.9 ps at FF (2,228 endpoints) in top-20 (sign-off); -87.5 ps at SS and -90.4 ps at FF (2,053 endpoints at FF) in top-19 (sign-off), the worst at the sample FIFO's input registers from `smp_data`, no minimum-pulse-width miss; -236.2 and -280.8 ps in top-18 (sign-off), with 163 clock pins under their minimum pulse width; -116.7 ps at SS and -132.3 ps at FF (2,719 endpoints) in top-15 (sign-off), -279.8 ps at FF in top-13 (sign-off); shift timing met in top-15's sign-off run, against -382.6 ps of hold in top-13's | lane-12, lane-9, lane-4 to lane-8, top-20, top-19, top-18, top-15, top-13 | met in the lane; missed in the top |
| Insertion delay | 595 ps from the block pin through a lane's mux | top-20 at SS in func_h: 847.2 ps through a lane and 890.9 ps to a top register (609.6 and 608.5 ps at FF), `make check-clock-tree`, which fails; top-19 846.0 and 927.0 ps (607.6 and 644.3 ps at FF); in both the latest sink is a metric register of Viterbi butterfly 2, behind a split copy of its row gate in top-19; top-18 859.5 and 1,174.0 ps (620.2 and 871.9 ps at FF); top-15 1,006.2 and 949.3 ps by `scripts/clock_tree.tcl` by hand; top-13 912.7 and 1,130.0 ps | top-20 on lane-12, top-19 and top-18 on lane-10, top-15 and top-13 on lane-6 | missed |
| Skew | 80 ps in a level, 100 ps lane to top | lane 162.3 ps at SS and 125.7 ps at FF (lane-12), 160.3 and 124.8 ps (lane-10); top-20 305.2 ps within the top and 267.5 ps lane to top at SS (231.7 and 232.7 ps at FF); top-19 341.3 ps within the top and 307.3 ps lane to top at SS (267.7 and 231.0 ps at FF), `make check-clock-tree`; top-18 604.8 and 560.1 ps at SS; top-15 382.9 and 439.7 ps at SS; top-13 523.5 and 473.2 ps at SS | lane-12, lane-10, top-20, top-19, top-18, top-15, top-13 | missed |
| Outline | 4:1, lanes in one row along north | die 962.3 x 240.8 um (0.232 mm2), 8 lanes of 111.4 x 123.7 um | top-4 | met |
| Lane utilisation | 58% | 58.31% at floorplan, 64.55% routed (`make check-utilisation-corr_lane`) | lane-4 | met at floorplan |
| Channels between lanes | at most 12 um | 10 um | top-4 | met |
| Routing layers | lane M1-M5, top M1-M7 | lane routed on M2-M5 | lane-4 | met |
| Lane routing | no DRC violation | 6 router violations after the ECO stage's 30 rounds and the clean stage's best pass, all at the supply grid's via stacks under the M5 straps (4 shorts, 2 spacing; sign-off's routing check lists the same 6, its LVS 2 shorts); gaps under 18 nm on the whole die of the final GDS: 0 on M1 and M2, 1 on M3 at (26.338, 67.500) um (`make check-metal-spacing-corr_lane`), against 36, 72 and 116 after six rounds (lane-11); sign-off's drc check gives no marker in its default windows and 4 M4.AUX.3 markers at the VDD stacks with `--seed 3` (lane-12); 2,170 router violations, 218 shorts in LVS and 64 DRC markers after six rounds (lane-9) | lane-12, lane-11, lane-9 | missed: the router stalls at the supply grid's via stacks |
| Top routing | no DRC violation | 0 router violations after seven rounds of top-20's detailed route, and no short or open in sign-off's LVS; no M1 to M3 gap under 18 nm in the top's own layout, and 8 on M3 that are the lane's one gap in each lane instance (`make check-metal-spacing-corr_top`); sign-off's routing check passes (0 violations, shorts and opens), and its drc check has no result on top-20 (stopped unfinished); 697 violations in top-19's routed database after three rounds (sign-off; 68 shorts in LVS) and 88 DRC markers in 485 sampled windows; 3,152 in top-15 | top-20, top-19, top-15 | missed through the lanes' gap; the top's own routing passes sign-off's routing and LVS checks, and its drc check has not judged it |
| SLVT share | at most 32% of cells | lane 13.8% routed (`make check-slvt-corr_lane`); top with its lanes 13.9% of 486,291 cells (`make check-slvt-corr_top`) | lane-6, top-13 | met |
| Static IR drop | 1.5% lane plus 1.5% top | lane 0.99% on VDD, 0.76% on VSS (sign-off); top 1.36% on VDD and 1.32% on VSS at 313.88 mW in top-19's whole run (sign-off, workload with the lanes' own power); top-13 read 1.35% and 1.32% at 300.28 mW, 2.34% with the lane's; top-11 read 2.17% before the wider M5 straps of top-12 | lane-4 to lane-6, top-19, top-13 | met |
| Cells a lane | about 26,000 | 43,358 at synthesis (TAPS = 4) | lane-1 | over the plan |
| Top's own cells | about 18,000 (limit 54,000) | 79,215 counted by sign-off on the repaired RTL's synthesised netlist, buffers and ties aside, and 85,830 at synthesis with SRAMs and lane instances (commit 4fdd447); 76,918 on the routed top of top-11 | top-18, top-11 | over the limit |
| Flat timing across the hierarchy | no negative slack in any mode at SS and FF | top-19 with eight lane-10 lanes: func_h setup -249.9 ps at SS and -13.7 ps at FF; hold -87.5 ps at SS and -90.4 ps at FF in every mode, at the sample FIFO's input registers (and a sum SRAM's write pins in shift); func_l setup +103.5 ps, scan_shift setup +128.5 ps at SS (`make check-flat-timing`, 76 problems); top-18 read -390.8 ps setup and -280.8 ps hold, top-15 -405.2 and -136.5 ps | top-19, top-18, top-15 | missed |
| Sample register to wipe-off | at most 4 cycles, equal in all lanes | 4 cycles in all 8 lanes (`make check-latencies`) | RTL of 7d3f1c1, in top-13's make checks | met |
| Dump register to sum write | at most 7 cycles | 7 cycles over 48 words (`make check-latencies`) | RTL of 7d3f1c1, in top-13's make checks | met |
| Sustained throughput | 12 core cycles a sample, no dump lost | 12.000 and 0 (lane bench), 11.99 and 0 (top bench) | lane and top benches | met |
| Mode switch simulation | 5 switches each way, no runt, results equal to the model | top bench run `workload`: 10 switches at five phases of `clk_l` against `clk_h`, bit-exact after each; the same run with a monitor bound to each of the nine clock muxes (`make check-clock-mux`, outside the sign-off bench, which may not reach inside the design): no phase shorter than 0.407 ns and no high phase longer than 0.814 ns at any mux output; a damaged mux fails it (`make check-clock-mux-fails`) | top bench, `runs/top_bench_clock_mux.rst` | passes at RTL; the mux outputs are not watched in gate-level runs; the three top runs take 34.0 s against 40 s in the sign-off bench check at a machine load of about 4 and 39.4 s beside two global routes (commit 4fdd447) |
| No control output unknown after reset | four-state Icarus run of `corr_top` | 0 unknown in 4,418 samples after the resets (`make check-four-state`) | RTL of 7d3f1c1, in top-13's make checks | met |
| Scan shift of the routed netlists | every chain flushed, no mismatch | lane: 2 chains of 6,741 flops, 0 mismatches (`make check-scan-shift-corr_lane`); top: 20 chains of 132,620 flops with the lanes', 0 mismatches in 138,320 bits (`make check-scan-shift-corr_top`) | lane-6, top-13 | met |
| Coverage | 90% lines and branches | lane 99.6% and 99.4%, top 96.2% and 93.0% on the repaired RTL (commit 4fdd447) | signoff coverage | met |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | lane 30 of 30 and 20 of 20; top 26 of 30 and 19 of 20 on the repaired RTL with the review run's third noisy channel (commit 4fdd447), 26 and 18 before it (merge 80c795e) | signoff mutants | met |

### `make signoff` from a clean clone

`make signoff THREADS=12 SIGNOFF_JOBS=12` ran on a clean clone of commit 6650b65 with an empty build folder and an
empty `HOME`, from 21:57 (run top-13, `runs/top_13.rst`). The lane took 45 minutes from synthesis to GDS and its
views, and the top 3 hours (synthesis beside the lane; placement and tree 30 minutes, global route and its repairs
1 hour 32 minutes, detailed route 45 minutes on 12 threads, final files and GDS). The lane's sign-off run then
ended SIGNOFF OPEN on the same six checks as lane-5's. The top's sign-off run was killed by the kernel out of
memory after 21 minutes and nine checks (its process held 29.7 GB while a flat timing check ran beside it by
hand), so it gave no verdict. The target then ran `make checks`: four-state, latencies, SLVT share, utilisation and scan shift pass at both levels, and
flat timing fails (below). The target ended at 03:20 with a failure, after 5 hours 13 minutes. `make signoff` has
therefore run from a clean clone to its end once, without a sign-off verdict for the top (`signoff/pending`, make_signoff_clean_clone).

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

### Sign-off checks of the top of run top-20

Run top-20 is the top laid out again with the split gates' test-enable nets repaired at the tree stage and
routed for 30 rounds, on lane-12 (`runs/top_20.rst`). Its detailed route reached no violation in seven rounds,
and the clean stage had nothing to route again. It has had no whole sign-off run; `signoff run --only
routing,lvs,parasitics,slack,clocks,electrical -j 8` ran in a folder of its own:

| Check | top-20 | top-19 (whole run) |
|---|---|---|
| LVS | no short, no open; the check fails only on its pending row, now removed | 68 shorts |
| Electrical | 10 of 19: 737 pins over the 0.32 ns slew limit at SS, 385 at TT, 439 at FF; the worst 0.499 ns at SS and 0.512 ns at FF at a split gate copy's test-enable pin; 387 of the 737 are the copies' SE pins and 118 their ENA pins | 2,880 pins, worst 5.151 ns |
| Slack | 54 of 72: func_h setup -241.3 ps at SS (4,279 endpoints), -51.5 ps at TT; hold -36.9 ps at SS, -40.4 ps at TT, -52.9 ps at FF (2,228 endpoints); scan_out[15] output setup -220.5 ps at SS; in shift hold -62.4 ps at SS, removal -83.6 ps at FF, output hold -5.7 ps at FF at `ahb_irq` | 55 of 72: -249.9 ps; hold -87.5 and -90.4 ps; scan_out -175.5 ps; removal -83.0 ps at FF |
| Parasitics | pass | pass |
| Clocks | 21 of 27: port registers' skew 74.2 ps at SS against 40.7 ps (79 of 135 over); clock slew 94.0 ps at TT against 60 ps on 5 pins | 21 of 27: 67.5 ps (17 over); 148.3 ps on 21 pins |
| Routing | pass: 0 violations, 0 shorts and 0 opens on 121,564 signal nets; the check fails only on its pending row, now removed | 4 of 26: 697 violations |
| DRC | no result: `--only drc --seed 2` was stopped after about 300 of its 485 windows | 88 markers in 485 of 2,425 windows |

`make check-metal-spacing-corr_top` finds no M1 to M3 gap under 18 nm in the top's own layout, and 8 on M3, each the
lane's own gap at (26.338, 67.500) um in one of the eight lane instances. `make check-clock-tree` reads 847.2 ps of
insertion through a lane and 890.9 ps to a top register at SS, 305.2 ps of skew within the top and 267.5 ps
between lane and top (top-19: 846.0, 927.0, 341.3 and 307.3 ps). The electrical figure is better than top-19's
by a factor of four in count and ten in the worst slew, and its worst pin lies within top-15's listed 0.873 ns,
but its count is 70 pins over top-15's listed 667: the tree stage's repair cleared the copies' nets on the
placement estimate (4,598 pins to 0), a probe read none over on the global route's estimate, and the extracted
wires of the collector's gate copies read slower than both. A repair of those nets on the routed wires, or a slew
margin in the repairs before routing, is the next step.

### Whole sign-off run of the repaired top (run top-19)

`signoff run --record -j 8 signoff/corr_top.toml` ran on the routed top of run top-19 (commit 19f53db) from 11:58,
alone but for `make check-clock-tree`, `make result-port` and `make check-flat-timing` beside it, and ended
SIGNOFF OPEN after 3 hours 6 minutes with 20 checks passing and nine open (gatesim, size, routing, drc, lvs,
slack, clocks, electrical, levels), each on its row in `signoff/pending`; it wrote its figures to
`runs/signoff.csv` (`runs/top_19.rst`). The lane's whole run on lane-10 (`signoff run --record -j 4 signoff/corr_lane.toml`,
32 minutes, in the default folder, where the top's levels check reads it) ended SIGNOFF OPEN on the same six
checks as lane-10's, with the same figures.

| Check | Result on top-19 | top-18 (`--only` runs) | top-15 (whole run) |
|---|---|---|---|
| Lock, design, structure, equivalence, bench, coverage, RTL, mutants, crossings, grid, placement, power, macros, parasitics, corners, IR drop, SDC, constraints, exceptions | pass (equivalence 6 of 6 with the split clock gates) | pass where run; placement, grid, power, macros and IR drop gave no result | pass |
| Slack | 55 of 72: func_h setup -249.9 ps at SS, -57.7 ps at TT, met at FF; hold -87.5 ps at SS and -90.4 ps at FF (2,053 endpoints), the worst at the sample FIFO's input registers; no minimum-pulse-width miss; scan_out[1] output setup -175.5 ps at SS; in shift hold -115.8 ps at SS (the same registers) and removal -83.0 ps at FF at a reset synchroniser | 49 of 72: setup -390.8 ps; hold -236.2 and -280.8 ps; pulse width -256.8 ps on 163 pins | 53 of 72: -405.2 ps; -116.7 and -132.3 ps |
| Clocks | 21 of 27: port registers' skew 67.5 ps at SS against 40.7 ps (17 of 135 over); clock slew 148.3 ps at TT against 60 ps on 21 pins | 97.5 ps (126 over); 582.6 ps on 2,560 pins | 112.0 ps; 230.5 ps on 333 pins |
| Electrical | 10 of 19: 2,880 pins over the 0.32 ns slew limit at SS, the worst 5.151 ns at a split clock gate's test-enable pin | 758 pins, worst 0.613 ns | 667 pins, worst 0.873 ns |
| Routing | 4 of 26: 697 violations in the routed database, 127 shorts traced, in the collector | no result (7,386 router violations) | 3,152 violations |
| DRC | 3 of 10 rules: 88 markers in 485 of 2,425 windows (M4.AUX.3 28, M4.S.2 26, M4.S.1 22, V3.S.2 6, M5.S.2 4, V4 and V5 1 each) | 1,177 markers | about 557 |
| LVS | 6 of 7: 68 shorts, no open | no result | 271 shorts |
| Size | 79,215 of the top's own cells against 54,000 | the same | 76,730 |
| Gate-level simulation | 4 of 6: the review run from seed 3 fails on both netlists, as at RTL | the same | the same |
| Levels | 0 of 1: the lane's whole run in the default folder is SIGNOFF OPEN | no whole lane run in the build folder | the lane's run was not on the copy read |

The top's tree now splits each clock gate by its registers' places (`flow/corr_top_gate_split.tcl`): on top-18 a
collector channel's hold registers spanned x 281 to 466 um across three SRAM columns, and the gated branches
detoured round them. With the split, hold, clock slew, port skew, insertion and tree skew read better than top-15's
figures, and the pulse-width misses are gone. In top-19 the split gave each of the 2,630 copies its gate's test-enable net, which no repair
after the split took up: 2,880 pins over the slew limit at SS, the worst 5.151 ns. The tree stage now repairs
those nets (run top-20, above). The path from `res_ready` misses its 326 ps budget by 100.6 ps at SS
(`make result-port`), through two hold buffers that the tree stage's repair put on the input, and the sample
FIFO's input registers miss hold by up to 90.4 ps, behind a slow leaf of the sample clock's tree (the flow's
reading was -100.0 ps on 27 endpoints, against top-15's -20.6 ps on 2). Each is a row of `signoff/pending`;
meeting them needs hold and setup repair on the routed wires.

### Whole sign-off run of the top (run top-15)

`signoff run -j 8 --record signoff/corr_top.toml` ran alone on the routed top of run top-15 (flow of commit
a0c5bf4, in a checkout of 16351f6) in 2 hours 23 minutes, with 35.0 GB in its largest process, and ended SIGNOFF
OPEN (`runs/top_15.rst`). Twenty checks pass: lock, design, structure, equivalence, bench, placement, coverage,
crossings, mutants, RTL, grid, power, parasitics, corners, IR drop, macros, constraints, exceptions, SDC and
goals. Nine are open, each on its row in `signoff/pending`:

| Check | Result on top-15 | top-13 |
|---|---|---|
| Slack | func_h setup -405.2 ps at SS, -204.2 ps at TT, -90.0 ps at FF; hold -116.7 ps at SS and -132.3 ps at FF in both functional modes; func_l setup met; scan_shift met; scan_out[3] setup -263.7 ps at SS | setup -450.2 ps, hold -279.8 ps, shift setup -1,089.5 ps and hold -382.6 ps |
| Clocks | port registers' skew 112.0 ps at SS (40.7 ps allowed), clock slew 230.5 ps at TT (60 ps allowed) | 61.1 ps, 400.8 ps |
| Electrical | 667 pins over the 0.32 ns slew limit at SS, the worst 0.873 ns at a hold gate's enable | 719 pins |
| Routing, DRC, LVS | 3,152 router violations (866 shorts), no open; 3 of 16 DRC rules (M4.AUX.3 184, M4.S.2 152, M4.S.1 150 markers); 271 shorts in LVS | 3,205; 3 of 15; 299 |
| Size | 76,730 of the top's own cells against 54,000 | the same |
| Gate-level simulation | 4 of 6: the review run from seed 3 fails on both netlists, as at RTL | the same |
| Levels | no run of the lane has judged the copy of lane-6's GDS that this run read | the lane's run is OPEN |

The IR check passed at 0.53% on VDD and 0.61% on VSS, but without the lanes' currents, since the lane's views
had no lane run of their own; the figures with the lanes' power are top-13's (1.35% and 1.32%, 2.34% with the
lane's own). Run top-13's whole run (commit 5d3c7cd, 2 hours 55 minutes) had ended SIGNOFF FAIL with 17 checks
passing, on a stale crossing entry that a0c5bf4 removes (`runs/top_13.rst`).

Run top-11's second whole run (commit 8328579, 4 hours 15 minutes, `runs/top_11.rst`) had ended SIGNOFF FAIL with
16 checks passing, and its first was stopped in its DRC; both are recorded in `runs/top_11.rst`.

How the top came to be routed is in the records of runs top-4 to top-11: top-5 stopped in its detailed route at 60%
placement density (98,057 violations after the first pass); top-7 placed it again at 35%; top-8 ordered the scan
chains by clock domain, and top-9 started and ended every chain on core flops and brought the early clock gates to
the registers' arrival (`flow/corr_top_gates.tcl`); the repairs after the tree of top-7 to top-9, on a global
route, did not end. Run top-11 repairs on the placement estimate (17 minutes, hold met with 2,888 buffers), routes
globally without overflow and in detail to 913 violations, and a 70 ps hold margin at the tree stage, tried in run
top-10, ran out of buffers. The routed lane's cells are drawn in `runs/corr_lane_route.png`, the routed top of run top-15 in
`runs/corr_top_route.png`.

The lane's ECO stage (`flow/eco.tcl`, `make lane-eco`) extracts the routed wires, repairs slew, setup and hold on
them, legalises only the new and resized cells, takes the wires off every signal and clock net and routes them
again in detail. Its earlier forms, which unwired only the touched nets, stopped with DRT-1231 on lane-4 and lane-5
(`runs/lane_5.rst`); this one routed all six rounds in run lane-9 (8 threads, 2 hours 5 minutes beside the top's
runs, `runs/lane_8.rst`), whose sign-off run is OPEN on the same six checks as lane-4's: setup -52.0 ps on 4
endpoints, hold met, 2,170 router violations, 212 pins over the slew limit at SS with the worst at 0.707 ns
(0.459 ns before). Run lane-8 rebuilt the lane on a new machine with the flow of 9faadac and repeated lane-6's
figures at every stage. Run lane-10 rebuilt the lane through its ECO stage on a new machine and repeats lane-9 at every stage and in
its sign-off run; its tree reads 459.4 ps of insertion and 160.3 ps of skew at SS (`runs/lane_10.rst`). Run lane-11
rebuilt the lane on a new machine with the ECO's route raised from six rounds to 30: the violations fell from
36,234 after the first pass to 7 after round 29 and stayed there, with the router's own limit of 64 rounds a round
over the whole lane ran for over 28 minutes at round 41, and routing the seven nets again
(`flow/route_clean.tcl`) left six (`runs/lane_11.rst`). Runs
top-17 and top-18 placed the repaired top on lane-10's views (`runs/top_17.rst`), and top-18 was routed to GDS
(`runs/top_18.rst`).

Run top-16 rebuilt the top on lane-8 with the flow of 9faadac, to its global route, and repeated top-15's
figures at every stage (`runs/top_16.rst`); it was stopped at the end of its global-route stage, whose
database make then deleted, so its tree-stage database, drawn in `runs/corr_top_16_cts.png`, is its latest. A probe on it found
the likely cause of the top's hold misses: routed alone, the clock nets arrive within 37 ps of the placement
estimate, but in the full global route a few hundred of them, upper levels of the ungated register tree
among them, detour 150 to 300 um round the collector's congested lower layers, while M7 stays nearly empty.

Run lane-7 split the lane's 208 slot clock gates into 1,186 copies beside their registers
(`flow/cts_split.tcl`, outside the build): the routed insertion delay fell from 460.2 to 385.2 ps at SS and
setup from -64.2 to -50.6 ps, but the skew stayed at 158.1 ps and the router left 4,692 violations in the same
region, against 2,324, so the build keeps `flow/cts.tcl` (`runs/lane_7.rst`).

The RTL is frozen at commit ee31f8e. After it, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. Commit c8ff3c2 is the one such change so far: the sample FIFO's overflow report
is held at 0 while its read side is in reset (the gate-level runs of top-11 failed on a false overflow), and the
code streamer takes the old row of a read-modify-write from its own side's two SRAMs (top-11's worst routed path). Its
first form indexed a packed two-dimensional array with a loop variable, which Icarus cannot elaborate, so
`make check-four-state` failed on it; the next commit declares the two old rows as an unpacked array, with the same
logic, and the four-state and latency checks pass again. Run top-12 and the clean-clone build were made from the
first form.

The second such change mends seven faults of the top's own RTL that port-level tests found (commits 3b29048 to
a3374dc, merged at 80c795e, and 447bc0a, merged at c41a3b6): the Viterbi engine leaves the two windows after a pair-phase move unjudged and takes
`INVERT` and `THRESHOLD` once for each pair, the collector cuts off and counts a readout whose buffer reopens and
keeps each closed buffer's interval count, the event source keeps a pending event and reports every loss, the
result stream sends one word a cycle after a stall while `res_ready` reaches only its own flops, and the AHB bridge issues no access while
one abandoned at `ahb_hresetn` is unanswered. Each has a case in `tests/top_cases.txt` that failed on the RTL before
it and passes after it (`make bench-cases`, `runs/top_repair_cases.rst`). Run top-18 is the repaired top, routed to
GDS (`runs/top_18.rst`); the top's figures of runs top-15 and earlier come from the RTL before the repair.

## Building and testing

You need the `signoff` command installed on the machine (the project's sign-off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, Python 3.11 with pytest and KLayout's Python module, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Make `build/` a link to a scratch folder if you want runs to survive a clean checkout. Run the back-end targets
without `-j`: the top's floorplan stamp builds the lane's abstract in a make of its own, and `make -j 2 top-final`
ran the lane's synthesis and placement twice at once in one folder, where one placement failed (`runs/lane_8.rst`).

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's tests, the top testbench cases (`make bench-cases` and its failing list), `signoff run --only lock,design,bench,coverage,mutants` on both levels, the metal spacing check's planted failures (`make check-metal-spacing-fails`), the lane's flow through placement, the floorplan and scan check (and its planted failure), and `signoff run --early` on both levels. `.ci/run` calls it. |
| `make` | Builds the lane through its ECO stage and final files and writes its abstract and timing views from them, then synthesises and places the top on those views. |
| `make lane-place`, `make top-place` | One level through placement; every stage saves a database under `build/LEVEL/`. |
| `make lane-final`, `make top-final` | One level through the clock tree, repair, global and detailed routing (and, for the lane, the ECO stage), the route of the nets of any violation left (`make lane-clean`, `make top-clean`), the final files (netlist, DEF, SPEF) and GDS. The top takes the routed lane's abstract and timing views; `LANE_VIEW_DB=4_cts.odb` lets it start on the lane's tree-stage views instead. |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, then `make checks`. It takes hours and runs outside CI. |
| `make checks`, `make checks-fails` | The project's own checks (four-state simulation, fixed latencies, SLVT share, utilisation and layers, scan shift, flat timing, insertion delay and skew, M1 to M3 spacing in the GDS), and each one's run on a damaged input, which must fail. |
| `make check-metal-spacing-corr_lane`, `make check-metal-spacing-corr_top` | Measures every gap between facing M1, M2 or M3 edges on the whole die of a level's GDS against the design rule manual's 18 nm (rules M1.S.1 to M3.S.1), at any edge length (`scripts/checks/metal_spacing.py`, KLayout). It stands in where sign-off's drc check cannot: that check runs the flow's KLayout deck on sampled windows, and the deck's S.1 rules leave out every shape with an edge of 36 nm or less, so a gap beside a wire end or a via landing is reported by no rule (`signoff/pending`, drc_wire_end_spacing). |
| `make result-port` | Reads the clock arrival at the routed top's result port registers and the slack from `res_ready`, in both functional modes at SS and FF (`scripts/result_port.tcl`), for the integration notes. |
| `make bench-cases` | Builds the top testbench as the bench check does and runs each case of `tests/top_cases.txt`, the port-level cases of the faults that the RTL has been mended for. `make bench-cases-fails` gives it a list with an unknown test, which must fail. |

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
