# Top level sign-off

include = "signoff/corr_top.limits.toml"
design = "designs/corr_top.json"
# The top holds about 120,000 placed instances and eight lane macros: every tool gets three times its time-out
patience = 3

[files]
synth = "build/corr_top/synth.v"
odb = "build/corr_top/final.odb"
gds = "build/corr_top/final.gds"

[[mode]]
name = "func_h"
sdc = ["sdc/corr_top_func_h.sdc"]

[[mode]]
name = "func_l"
sdc = ["sdc/corr_top_func_l.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/corr_top_scan_shift.sdc"]

# Supply currents for the drop analysis: the requirements' SRAM figures; the lanes bring their own run's power
[power]
# The workload run with hclk at four clk_h cycles (3.258 ns), as the bench's three runs put it at three (2.444 ns),
# faster than the 2.5 ns at which func_h signs hclk off
workload = "test=workload,turns=600,aligned +hclk_ratio=4"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_256x256 = 3.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "corr_lane"
lef = "build/corr_lane/corr_lane.lef"
gds = "build/corr_lane/final.gds"
lib = { slow = "build/corr_lane/corr_lane_SS.lib", typical = "build/corr_lane/corr_lane_TT.lib", fast = "build/corr_lane/corr_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chained after global placement"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane_*.core_rst_n"]
reason = "the core reset's pin of each hardened lane, which takes it through the lane's own reset synchronisers, checked by the lane's sign-off run"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n"]
modes = ["func_h", "func_l"]
reason = "raw resets, asserted asynchronously and released by a reset synchroniser in each domain they reach"

[[crossing]]
scheme = "static"
from = ["core_rst_n"]
modes = ["scan_shift"]
reason = "core reset, held released for the whole of a scan shift (doc/integration.rst, Scan); the clock mux's enable flops and the lanes' reset synchronisers are not in the chains"

[[crossing]]
scheme = "reset"
from = ["u_ahb_bridge.bus_bridge_reset_n", "u_sample_fifo.u_write_reset.rst_n_sync"]
modes = ["func_h", "func_l"]
reason = "a synchronised reset of one domain that also resets the other half of a crossing: the bus bridge half's reset into the core bridge half's reset synchroniser, the FIFO write side's reset into the read side's"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
to = ["u_lane_*.scan_mode"]
reason = "test mode select, static while the block is in use (doc/integration.rst, Clocks); the lane views time it at each lane's pin against the lane's clock, and inside a lane it reaches only the enables of the clock mux's gates (signoff/corr_lane.toml)"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "mode request from outside, taken by the mode controller's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage*"]
reason = "FIFO words, read only at entries that the synchronised Gray write pointer has released"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.request_write", "u_ahb_bridge.request_address*", "u_ahb_bridge.request_data*", "u_ahb_bridge.ack_data*", "u_ahb_bridge.ack_error"]
reason = "bridge fields, held while the request or acknowledge toggle that covers them is synchronised"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.u_write_gray_sync.d*", "u_sample_fifo.read_gray*", "u_sample_fifo.dropped_gray*", "u_sample_fifo.dropped_count[15]", "u_sample_fifo.overflow_toggle"]
reason = "Gray-coded FIFO pointers and drop count, and the overflow toggle, each taken by a two-stage synchroniser; synthesis names the write pointer's register after the synchroniser's input and keeps the drop count's top bit, which equals its Gray code's, as the binary count's"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.ack", "irq"]
reason = "request and acknowledge levels of the AHB bridge, and the interrupt level, whose register synthesis names after its output"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel", "u_clock_mux.enable_h_stage1*", "u_clock_mux.enable_l_stage1*"]
gated_by = ["core_rst_n", "clk_sel", "u_clock_mux.enable_h_stage1*", "u_clock_mux.enable_l_stage1*"]
reason = "clock select from the mode controller, taken by the mux's two-stage enable synchronisers on each clock, each qualified by the other side's synchronised enable"

# Ports that the interface fixes, which the structure check would otherwise take for faults
[[allow]]
what = "constant_output"
names = ["res_data[100]", "res_data[101]", "res_data[102]", "res_data[127]"]
reason = "result word bits that every kind holds at 0 (doc/interface.rst, Result words): bits 102:100 lie in a zero field of each of the four kinds, and bit 127 is the top bit of the kind field, whose kinds are 1 to 4"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the AHB-Lite slave takes a transfer when HTRANS is NONSEQ or SEQ (doc/interface.rst, Top transfers, AHB-Lite slave), which bit 1 alone tells apart from IDLE and BUSY"
