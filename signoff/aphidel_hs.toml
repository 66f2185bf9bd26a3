# Aphidel-HS top level: sign-off configuration
include = "signoff/aphidel_hs.limits.toml"
design = "designs/aphidel_hs.json"
patience = 4

[files]
synth = "build/aphidel_hs/results/1_2_yosys.v"
odb = "build/aphidel_hs/results/6_final.odb"
gds = "build/aphidel_hs/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aphidel_hs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aphidel_hs_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "tag_bank"
lef = "build/tag_bank/abstract/tag_bank.lef"
gds = "build/tag_bank/results/6_final.gds"
lib = { slow = "build/tag_bank/abstract/tag_bank_SS.lib", typical = "build/tag_bank/abstract/tag_bank_TT.lib", fast = "build/tag_bank/abstract/tag_bank_FF.lib" }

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
