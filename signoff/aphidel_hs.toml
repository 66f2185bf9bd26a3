# Aphidel-HS top level: sign-off configuration
include = "signoff/aphidel_hs.limits.toml"
design = "designs/aphidel_hs.json"
patience = 4

[files]
synth = "build/aphidel_hs/results/asap7/aphidel_hs/base/1_synth.v"
odb = "build/aphidel_hs/results/asap7/aphidel_hs/base/6_final.odb"
gds = "build/aphidel_hs/results/asap7/aphidel_hs/base/6_final.gds"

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
gds = "build/tag_bank/results/asap7/tag_bank/base/6_final.gds"
lib = { slow = "build/tag_bank/abstract/tag_bank_SS.lib", typical = "build/tag_bank/abstract/tag_bank_TT.lib", fast = "build/tag_bank/abstract/tag_bank_FF.lib" }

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
