# Cluj-CORR

Cluj-CORR is the pilot-data correlator of a dual-band GNSS/INS receiver, hardened in ASAP7 for 1,227.6 MHz at the SS
corner (0.63 V, 100 C). It correlates four 4-bit I/Q sample streams against 96 tracking channels in eight identical lane
partitions (`corr_lane`, 12 channel slots each), and the top level (`corr_top`) reduces the lanes' dumps to coherent sums
and Viterbi-decoded symbols in 15 SRAMs. It runs in two rate modes (H on `clk_h`, L on `clk_l` at half the rate) and in
scan shift. The design is not signed off: the flow ends at placement, and `signoff/pending` lists every open item.

![Placed corr_top](runs/corr_top_place.png)

## Targets and results

PLACEHOLDER_TABLE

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
