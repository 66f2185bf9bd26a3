# Aphidel-HS top level after the kit-update ECO: sign-off configuration
include = "signoff/aphidel_hs.limits.toml"
design = "designs/aphidel_hs.json"
patience = 4

# The layout is the ECO's final database unless another is named (-D layout=...).
[vars]
layout = "build/eco/aphidel_hs/results/6_final"

# The synthesis netlist is the frozen design's, which the ECO leaves as it is.
[files]
synth = "build/eco/aphidel_hs/frozen/1_2_yosys.v"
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

# Against the frozen database, as for the partition
[frozen]
start = "build/eco/aphidel_hs/frozen/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "logic", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/aphidel_hs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aphidel_hs_shift.sdc"]

# The bench's own model of the SRAM, through which it places bit errors in stored words
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# The partition as its ECO left it, with the views written from its scaled parasitics
[[macro]]
name = "tag_bank"
lef = "build/eco/tag_bank/abstract/tag_bank.lef"
gds = "build/eco/tag_bank/results/6_final.gds"
lib = { slow = "build/eco/tag_bank/abstract/tag_bank_SS.lib", typical = "build/eco/tag_bank/abstract/tag_bank_TT.lib", fast = "build/eco/tag_bank/abstract/tag_bank_FF.lib" }
report = "build/signoff/tag_bank_eco/report.json"

# Functional-mode ports outside the specification's budgets
# The chain ports are timed at the core period with a nominal 0.1 ns outside. The clock, resets,
# strap and test controls have only a driver here, since the SDC bounds or holds their timing.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "slice_id*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan and global placement"

# Reset inputs and the configuration clock domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers"

# The slice_id strap
# Aphidel-HS integration notes, Strap: stable before rst_n is released and unchanged while the slice
# runs; the SDC bounds its delay but does not time it as a functional path.
[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "strap of the slice number, stable before rst_n is released and unchanged while the slice runs"

# Ports that the final netlist drives with a constant or does not read
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every configuration access is answered OKAY, unmapped addresses too (Aphidel-HS interface, AXI4-Lite)"

[[allow]]
what = "constant_output"
names = ["axi_rdata[16]", "axi_rdata[17]", "axi_rdata[18]", "axi_rdata[20]", "axi_rdata[21]",
         "axi_rdata[23]", "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]",
         "axi_rdata[29]", "axi_rdata[31]"]
reason = "no register has a field above bit 15; only ID (0x4148_5301) sets upper bits, namely 19, 22, 24 and 30"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned offsets; the byte lanes come from axi_wstrb"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
         "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
         "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
         "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "every writable field lies in bits 15 to 0, so the upper half-word and its strobes write nothing"

[[allow]]
what = "unread_input"
names = ["mesh_req_addr[0]", "mesh_req_addr[1]", "mesh_req_addr[2]", "mesh_req_addr[3]",
         "mesh_req_addr[4]", "mesh_req_addr[5]"]
reason = "the slice works on 64-byte lines, so the byte offset within the line is not used"
