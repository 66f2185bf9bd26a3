# Tag bank partition: sign-off configuration
include = "signoff/tag_bank.limits.toml"
design = "designs/tag_bank.json"
patience = 3

[files]
synth = "build/tag_bank/results/1_2_yosys.v"
odb = "build/tag_bank/results/6_final.odb"
gds = "build/tag_bank/results/6_final.gds"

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

# Spine budget: the top has 700 ps of each cycle between its flops and the
# partition's pins, so the partition keeps 300 ps on each side. The top
# guarantees that no input changes sooner than 50 ps after the clock, and each
# output drives up to 170 um of spine (48 fF).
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
