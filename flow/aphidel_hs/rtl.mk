# aphidel_hs sources: the shared package first, then every file of the level's design file but
# the simulation checks (*_checks.sv, assertions bound to a module)
# tag_bank stays among them because slang elaborates a black box's body too. Synthesis keeps only
# its ports.
APHIDEL_HS_RTL = $(PROJECT_DIR)/rtl/aphidel_pkg.sv $(filter-out %/aphidel_pkg.sv %_checks.sv,$(wildcard $(addprefix $(PROJECT_DIR)/,\
	$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/aphidel_hs.json))))
