include = "signoff/tcd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tcd.v"
def = "build/flow/final/tcd.def"
gds = "build/flow/final/tcd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits are accepted and ignored, as the interface states"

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
