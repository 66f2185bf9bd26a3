# aphidel_hs sources: the shared package, then the files that the level's design file lists less
# the partition's own, since tag_bank is a black box here. The clock gate wrapper serves both levels.
aphidel_hs-files = $(if $(1),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1).json))
APHIDEL_HS_RTL = $(PROJECT_DIR)/rtl/aphidel_pkg.sv $(PROJECT_DIR)/rtl/clock_gate.sv \
	$(filter-out %/aphidel_pkg.sv %/clock_gate.sv $(wildcard $(addprefix $(PROJECT_DIR)/,$(call aphidel_hs-files,tag_bank))),\
	$(wildcard $(addprefix $(PROJECT_DIR)/,$(call aphidel_hs-files,aphidel_hs))))
