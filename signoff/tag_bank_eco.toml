# Tag bank partition after the kit-update ECO: sign-off configuration
include = "signoff/tag_bank.limits.toml"
design = "designs/tag_bank.json"
patience = 3

# The layout is the ECO's final database unless another is named (-D layout=...).
[vars]
layout = "build/eco/tag_bank/results/6_final"

# The synthesis netlist is the frozen design's, which the ECO leaves as it is.
[files]
synth = "build/eco/tag_bank/frozen/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Scaled wire capacitance at every corner
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# Against the frozen database
# Cells are resized, replaced by their equivalents and added, and their nets routed again, so the
# netlist, placement and base layers change; the partition's edge, its logic and its clock tree do not.
[frozen]
start = "build/eco/tag_bank/frozen/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "logic", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/tag_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tag_bank_shift.sdc"]

# The bench's own model of the SRAM, through which it places bit errors in stored words
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Spine budget, as for the frozen partition
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 48

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 48

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan and global placement"
