include = ["signoff/tcd.limits.toml", "signoff/tcd_feed_points.toml"]
name = "tcd-eco"
design = "eco/design.json"
# clk_axi is clk_core divided by two in the PHY clock generator, rising edges aligned.
related_clocks = [["clk_axi", "clk_core"]]

# Release 1.4: the patched RTL as synthesized, and the layout of the metal-only ECO on release
# 1.3's final database.
[files]
synth = "build/eco/flow/synth/tcd.v"
def = "build/eco/flow/final/tcd.def"
gds = "build/eco/flow/final/tcd.gds"

# No cell is added, removed, moved or resized, and the spares are only reconnected. The ECO's
# nets are routed on M1 to M7 and V1 to V6, so M8, M9 and the vias between M7, M8 and M9 stay.
[frozen]
start = "build/flow/final/tcd.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "metal-only ECO of release 1.3: spare cells reconnected, touched nets routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.4's hand-off views, kept in eco/views, against the copies that make eco-views
# has just built. Release 1.3's stay in views/ under signoff/tcd.toml.
[[rebuilt]]
committed = "eco/views/*.lef"
built = "build/eco/flow/handoff/*.lef"

[[rebuilt]]
committed = "eco/views/*.lib"
built = "build/eco/flow/handoff/*.lib"

[[rebuilt]]
committed = "eco/views/*.sdc"
built = "build/eco/flow/handoff/*.sdc"

[[rebuilt]]
committed = "eco/views/*.rpt"
built = "build/eco/flow/handoff/*.rpt"

[[rebuilt]]
committed = "eco/views/tcd_scan_chains.txt"
built = "build/eco/flow/handoff/tcd_scan_chains.txt"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The patched gating bench, with the release's runs and LLR_NEG set across each reset.
[[extra_bench]]
top = "tcd_gating_tb"
files = ["build/eco/src/tb/tcd_reference.sv", "build/eco/src/tb/tcd_model.sv", "build/eco/src/tb/tcd_gating_tb.sv"]
plusargs = ["+test=edges +seed=1", "+test=idle_times +seed=2", "+test=idle_inputs +seed=3",
            "+test=resets +seed=4", "+test=both_idle +seed=5", "+test=last_columns +seed=6",
            "+test=random +seed=7", "+test=random +seed=8", "+test=sign_resets +seed=9"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan, stitched by location after placement and again by clock leaf after the clock tree"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits are accepted and ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the slave decodes addr[7:2], and every writable field lies in byte 0, so the byte offset, the upper strobes and the upper data bytes are not read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY, as the interface states"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
reason = "asynchronous reset inputs, each into its own two-stage synchronizer"

# Shift mode keeps the functional budgets on the functional ports, which stay wired.
[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "sb_*"
modes = ["shift"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.29]
output_ns = [0.0, 1.29]

# Functional mode gives the scan ports the budgets of the symbol ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]
