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
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "ahb_hresetn"]
modes = ["func_h", "func_l"]
reason = "raw resets, asserted asynchronously and released by a reset synchroniser in each domain they reach"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test mode select, held for the whole of a test"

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
from = ["u_sample_fifo.write_gray*", "u_sample_fifo.read_gray*", "u_sample_fifo.dropped_gray*", "u_sample_fifo.overflow_toggle"]
reason = "Gray-coded FIFO pointers and drop count, and the overflow toggle, each taken by a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.ack", "u_global_registers.irq"]
reason = "request and acknowledge levels of the AHB bridge, and the interrupt level"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode_control.clk_sel", "u_clock_mux.enable_h_stage1*", "u_clock_mux.enable_l_stage1*"]
gated_by = ["core_rst_n", "u_mode_control.clk_sel", "u_clock_mux.enable_h_stage1*", "u_clock_mux.enable_l_stage1*"]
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
