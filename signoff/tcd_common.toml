design = "design.json"
# clk_axi is clk_core divided by two in the PHY clock generator, rising edges aligned.
related_clocks = [["clk_axi", "clk_core"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Ports turned off and on around block boundaries, idle past the gates' closing, resets
# while idle, and every output slot against the model.
[[extra_bench]]
top = "tcd_gating_tb"
files = ["tb/tcd_reference.sv", "tb/tcd_model.sv", "tb/tcd_gating_tb.sv"]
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

# IR SHARE
# The PHY top's grid is drawn to the block's share of the 2% static drop, 0.90% on each rail;
# the figure is the worse rail's.
[[goal]]
figure = "ir_drop_pct"
max = 0.90
