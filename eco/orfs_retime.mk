# Kit-update ECO of the top: setup mended on the rerouted repair, run inside ORFS's make (eco/eco.mk)
# Uses ECO_SCRIPTS, ECO_LIBS_SS and the folders of eco/orfs_eco.mk.

# The repair's database kept under a name of its own, which the final stage reads
.PHONY: do-eco-keep-repair
do-eco-keep-repair:
	cp $(RESULTS_DIR)/6_1_fill.odb $(RESULTS_DIR)/6_1_repaired.odb

# The kept database extracted with the scaled rules, then retime.tcl writes 6_1_fill.odb from it.
.PHONY: do-eco-retime
do-eco-retime:
	ODB=$(RESULTS_DIR)/6_1_repaired.odb RULES=$(RCX_RULES) SPEF=$(OBJECTS_DIR)/6_1_repaired.spef \
		$(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/extract.tcl > $(LOG_DIR)/6_1_repaired_extract.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/6_1_repaired_extract.log; exit 1; }
	$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/retime.tcl > $(LOG_DIR)/6_1_retime.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/6_1_retime.log; exit 1; }
	grep '^ECO:\|^Elapsed' $(LOG_DIR)/6_1_retime.log
