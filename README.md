# Cluj-CORR

Cluj-CORR is the pilot-data correlator of a dual-band GNSS/INS receiver, hardened in ASAP7 for 1,227.6 MHz at the SS
corner (0.63 V, 100 C). It correlates four 4-bit I/Q sample streams against 96 tracking channels in eight identical lane
partitions (`corr_lane`, 12 channel slots each), and the top level (`corr_top`) reduces the lanes' dumps to coherent sums
and Viterbi-decoded symbols in 15 SRAMs. It runs in two rate modes (H on `clk_h`, L on `clk_l` at half the rate) and in
scan shift. The design is not signed off: neither level is routed to the end yet, so neither has a GDS or a whole
`signoff` run, and `signoff/pending` lists every open item. The lane's detailed routing on M2 to M5 leaves about
57,000 violations after its first pass (run lane-2), and the top stops at global routing (run top-3).

![Placed corr_top, run top-3](runs/corr_top_place.png)

## Targets and results

Figures are from the runs named beside them, whose records are in `runs/`. Run lane-2 built the lane RTL of commit
2542079, which is still the lane's RTL. Run top-3 placed the top RTL of commit 1c46666 and took it through the clock
tree, repair and global routing by hand on the lane's tree-stage views. Commit 5d740fb then changed the collector's
sum path for the paths that top-3 reported, so the top's figures below are from the RTL before that change.

| Target (Cluj-CORR requirements) | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, mode H, setup at SS with 5% OCV | 814.6 ps (1,227.6 MHz), 24.4 ps uncertainty | lane +2.9 ps at global route; top -95.0 ps placed, -227.2 ps after the tree | lane-2, top-3 | lane met before detailed routing; top missed (placement goal -41 ps) |
| Core clock, mode L | 1,629.2 ps | lane +477.7 ps, top +370.0 ps placed | lane-1, top-2 | met at placement |
| Hold at SS and FF | no negative slack | lane +9.7 ps at global route; top -129.3 ps after the tree (scan inputs between gated branches) | lane-2, top-3 | lane met before detailed routing; top missed |
| Insertion delay | 595 ps from the block pin through a lane's mux | about 730 ps estimated: trunk 321-330 ps to the lane pins plus 406.5 ps in the lane | lane-2, top-3 | missed (estimate before routing) |
| Skew | 80 ps in a level, 100 ps lane to top | lane 108.9 ps with derates, estimated before routing | lane-2 | missed; top not measured |
| Outline | 4:1, lanes in one row along north | die 962.3 x 240.8 um, 8 lanes of 111.4 x 123.7 um | top-3 | met |
| Lane utilisation | 58% | 58.3% at floorplan, 59.6% placed, 64.7% after the tree and hold repair | lane-2 | met at floorplan |
| Channels between lanes | at most 12 um | 10 um | top-3 | met |
| Routing layers | lane M1-M5, top M1-M7 | lane's first detailed route on M2-M5 only, 57,017 violations after it | lane-2 | set; lane routing not finished |
| SLVT share | at most 32% of cells | lane 9.0% placed (`make check-slvt`) | lane-2 | met in the lane; top not counted |
| Static IR drop | 1.5% lane plus 1.5% top | no whole sign-off run yet | | not measured |
| Cells a lane | about 26,000 | 43,358 at synthesis (TAPS = 4) | lane-1 | over the plan |
| Top's own cells | about 18,000 (limit 54,000 at synthesis) | 82,090 at synthesis of top-3, 83,316 on the frozen RTL, with SRAMs and lane instances | top-3 | over the limit |
| Sample register to wipe-off | at most 4 cycles, equal in all lanes | 4 cycles in all 8 lanes (`make check-latencies`) | RTL | met |
| Dump register to sum write | at most 7 cycles | 7 cycles over 48 words (`make check-latencies`) | RTL | met |
| Sustained throughput | 12 core cycles a sample, no dump lost | 12.000 and 0 (lane bench), 11.99 and 0 (top bench) | lane and top benches | met |
| Mode switch simulation | 5 switches each way, no runt, results equal to the model | top bench run `workload`: 10 switches, bit-exact after each | top bench | passes; the three top runs take 37.9 s against 40 s |
| No control output unknown after reset | four-state Icarus run of `corr_top` | 0 unknown in 4,418 samples after the resets (`make check-four-state`) | RTL | met |
| Coverage | 90% lines and branches | lane 99.6% and 99.4%, top 96.1% and 92.9% | signoff coverage | met |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | lane 30 of 30 and 20 of 20; top 26 of 30 and 16 of 20 on the RTL of 1c46666 | signoff mutants | met; the top not yet drawn on the frozen RTL |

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
| `make lane-final`, `make top-final` | One level through the clock tree, repair, global and detailed routing, the final files (netlist, DEF, SPEF) and GDS. The top takes the routed lane's abstract and timing views. |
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
