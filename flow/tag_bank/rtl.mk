# tag_bank sources: the shared package, then the files that the level's design file lists
TAG_BANK_RTL = $(PROJECT_DIR)/rtl/aphidel_pkg.sv $(filter-out %/aphidel_pkg.sv,$(wildcard $(addprefix $(PROJECT_DIR)/,\
	$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/tag_bank.json))))
