# Cluj-CORR

Cluj-CORR is the pilot-data correlator of a dual-band GNSS/INS receiver, hardened in ASAP7 for 1,227.6 MHz at the SS
corner (0.63 V, 100 C). It correlates four 4-bit I/Q sample streams against 96 tracking channels in eight identical lane
partitions (`corr_lane`, 12 channel slots each), and the top level (`corr_top`) reduces the lanes' dumps to coherent sums
and Viterbi-decoded symbols in 15 SRAMs. It runs in two rate modes (H on `clk_h`, L on `clk_l` at half the rate) and in
scan shift. The design is not signed off: the flow ends at placement, and `signoff/pending` lists every open item.

![Placed corr_top](runs/corr_top_place.png)

## Targets and results

Figures are from the runs named beside them, whose records are in `runs/`. Run lane-1 placed the lane RTL of commit
2542079, which is still the lane's RTL. Run top-2 placed the top RTL of commit 5cd560a, the
current top RTL but for the restored decoder THRESHOLD select of 847d22c, which does not touch timing. Nothing is routed yet, so every clock, power and layout target
after placement is still open and listed in `signoff/pending`.

| Target (Cluj-CORR requirements) | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, mode H, setup at SS with 5% OCV | 814.6 ps (1,227.6 MHz), 24.4 ps uncertainty | lane WNS -1.3 ps placed; top WNS -175.0 ps placed (-445.8 ps in top-1) | lane-1, top-2 | lane within the placement goal of -41 ps; top missed |
| Core clock, mode L | 1,629.2 ps | lane +477.7 ps, top +370.0 ps placed | lane-1, top-2 | met at placement |
| Hold at SS and FF, scan shift | no negative slack | ideal-clock hold +11.8 ps (lane), +37.4 ps (top); no clock tree | lane-1, top-2 | not measured |
| Insertion delay, skew | 595 ps; 80 ps in a level, 100 ps lane to top | no clock tree | | not measured |
| Outline | 4:1, lanes in one row along north | die 962.3 x 240.8 um, 8 lanes of 111.4 x 123.7 um | top-2 | met |
| Lane utilisation | 58% | 58.0% at floorplan, 59.6% placed | lane-1 | met |
| Channels between lanes | at most 12 um | 10 um | top-2 | met |
| Routing layers | lane M1-M5, top M1-M7 | set in the flow; not routed | | not measured |
| SLVT share | at most 32% of cells | lane 12.7% at synthesis, 9.0% placed in a repeat of lane-1 from a clean clone | lane-1 | met in the lane; top not counted |
| Static IR drop | 1.5% lane plus 1.5% top | no grid analysis yet | | not measured |
| Cells a lane | about 26,000 | 43,358 at synthesis (TAPS = 4) | lane-1 | over the plan |
| Top's own cells | about 18,000 (limit 54,000 at synthesis) | 81,470 at synthesis, with SRAMs and lane instances | top-2 | over the limit |
| Sample register to wipe-off | at most 4 cycles, equal in all lanes | 4 cycles by construction | | no own check yet |
| Dump register to sum write | at most 7 cycles | 7 cycles in a scratch collector harness | | no own check yet |
| Sustained throughput | 12 core cycles a sample, no dump lost | 12.000 and 0 (lane bench), 11.99 and 0 (top bench) | lane and top benches | met |
| Mode switch simulation | 5 switches each way, no runt, results equal to the model | top bench run `workload`: 10 switches, 1,116 sums bit-exact | top bench | passes, in 78 s against the 40 s bench budget |

## Building and testing

You need the `signoff` command installed on the machine (the project's sign-off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Make `build/` a link to a scratch folder if you want runs to survive a clean checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's tests, `signoff run --only lock,design,bench` on both levels, the lane's flow through placement, the floorplan and scan check (and its planted failure), and `signoff run --early` on both levels. `.ci/run` calls it. |
| `make` | Synthesises and places both levels, lane first, and writes the lane's abstract and timing views. |
| `make lane-place`, `make top-place` | One level through placement; every stage saves a database under `build/LEVEL/`. |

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
