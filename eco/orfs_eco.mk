# Kit-update ECO sessions, run inside ORFS's make (see eco/eco.mk)
# WORK_HOME is build/eco/LEVEL, whose frozen/ folder holds the copy of the level's final database.
ECO_SCRIPTS = $(PROJECT_DIR)/eco
ECO_FROZEN = $(WORK_HOME)/frozen

# Liberty of each corner
# The kit's sequential files come as copies whose clock gates pass every edge (ECO_LIBERTY_DIR), and
# the level's macro views are added (ECO_VIEWS_SS, _TT, _FF).
eco_liberty = $(foreach file,$(1),$(if $(findstring _SEQ_,$(notdir $(file))),$(ECO_LIBERTY_DIR)/$(notdir $(file)),$(file)))
export ECO_LIBS_SS = $(call eco_liberty,$(WC_NLDM_LIB_FILES)) $(ECO_VIEWS_SS)
export ECO_LIBS_TT = $(call eco_liberty,$(TC_NLDM_LIB_FILES)) $(ECO_VIEWS_TT)
export ECO_LIBS_FF = $(call eco_liberty,$(BC_NLDM_LIB_FILES)) $(ECO_VIEWS_FF)

# Banned cells replaced, placed and routed
# The sessions that route run again in a new session when the router stops on DRT-1231
# (eco/route_retry.sh, eco/place_route.tcl).
.PHONY: do-eco-swap
do-eco-swap:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(RESULTS_DIR) $(OBJECTS_DIR)
	ECO_INPUT_DB=$(ECO_FROZEN)/6_final.odb $(ECO_SCRIPTS)/route_retry.sh $(LOG_DIR)/6_1_swap.log \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/swap_cells.tcl \
		|| { tail -20 $(LOG_DIR)/6_1_swap.log; exit 1; }
	grep '^ECO:\|^Elapsed' $(LOG_DIR)/6_1_swap.log

# Repair under the scaled wires
# The swapped database is extracted with the rules that RCX_RULES names (the scaled ones, from the
# command line), and ECO_REPAIR_TCL lists the sessions, each 'SCRIPT' or 'SCRIPT:CORNER', as ECO_TCL
# does in the flow. They work on 6_1_repair.odb, and the last writes 6_1_fill.odb and its SDC.
.PHONY: do-eco-repair
do-eco-repair:
	ODB=$(RESULTS_DIR)/6_1_swap.odb RULES=$(RCX_RULES) SPEF=$(OBJECTS_DIR)/6_1_swap.spef \
		$(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/extract.tcl > $(LOG_DIR)/6_1_swap_extract.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/6_1_swap_extract.log; exit 1; }
	cp $(RESULTS_DIR)/6_1_swap.odb $(RESULTS_DIR)/6_1_repair.odb
	cp $(ECO_FROZEN)/6_final.sdc $(RESULTS_DIR)/5_route.sdc
	for session in $(ECO_REPAIR_TCL); do \
		script=$${session%%:*}; corner=$${session#$$script}; corner=$${corner#:}; \
		log=$(LOG_DIR)/6_1_repair_$$(basename $$script .tcl)$${corner:+_$$corner}.log; \
		ECO_CORNER=$$corner $(ECO_SCRIPTS)/route_retry.sh $$log $(TIME_CMD) $(OPENROAD_CMD) -no_splash $$script \
			|| { tail -20 $$log; exit 1; }; \
		grep '^ECO:\|^Elapsed' $$log; \
	done
	cp $(RESULTS_DIR)/5_route.sdc $(RESULTS_DIR)/6_1_fill.sdc

# Timing at every corner in every mode
# ECO_CHECK_DB and ECO_CHECK_SPEF name the layout and its parasitics, ECO_CHECK_NAME the reports:
# REPORTS_DIR/NAME_CORNER_MODE.tsv and .log, and NAME.tsv with all of them.
ECO_MODES ?= func shift
.PHONY: do-eco-check
do-eco-check:
	mkdir -p $(REPORTS_DIR) $(LOG_DIR) $(OBJECTS_DIR)
	$(if $(ECO_CHECK_EXTRACT),ODB=$(ECO_CHECK_DB) RULES=$(RCX_RULES) SPEF=$(ECO_CHECK_SPEF) \
		$(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/extract.tcl > $(LOG_DIR)/$(ECO_CHECK_NAME)_extract.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/$(ECO_CHECK_NAME)_extract.log; exit 1; })
	for corner in SS TT FF; do \
		case $$corner in SS) libs="$(ECO_LIBS_SS)" ;; TT) libs="$(ECO_LIBS_TT)" ;; FF) libs="$(ECO_LIBS_FF)" ;; esac; \
		for mode in $(ECO_MODES); do \
			report=$(REPORTS_DIR)/$(ECO_CHECK_NAME)_$${corner}_$$mode; \
			ODB=$(ECO_CHECK_DB) SPEF=$(ECO_CHECK_SPEF) SDC=$(PROJECT_DIR)/constraints/$(DESIGN_NAME)_$$mode.sdc \
			LIBERTY_FILES="$$libs" CORNER=$$corner MODE=$$mode SUMMARY=$$report.tsv \
			$(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/check_timing.tcl > $$report.log 2>&1 \
				|| { tail -5 $$report.log; exit 1; }; \
		done; \
	done
	{ head -1 $(REPORTS_DIR)/$(ECO_CHECK_NAME)_SS_func.tsv; \
	  for corner in SS TT FF; do for mode in $(ECO_MODES); do tail -1 $(REPORTS_DIR)/$(ECO_CHECK_NAME)_$${corner}_$$mode.tsv; done; done; \
	} > $(REPORTS_DIR)/$(ECO_CHECK_NAME).tsv
	column -t $(REPORTS_DIR)/$(ECO_CHECK_NAME).tsv

# Own checks of the ECO's layout
# No banned cell, every macro as frozen, and timing against the frozen layout's (compare_checks.py).
# The summary is written last, so that it stands only for a layout that passed.
.PHONY: do-eco-layout-check
do-eco-layout-check:
	DONT_USE=$(ECO_DONT_USE) ODB=$(ECO_CHECK_DB) $(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/check_banned.tcl \
		> $(REPORTS_DIR)/check_banned.log 2>&1 || { tail -8 $(REPORTS_DIR)/check_banned.log; exit 1; }
	FROZEN=$(ECO_FROZEN)/6_final.odb ODB=$(ECO_CHECK_DB) MACROS=$(ECO_MACROS) \
		$(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/check_macros.tcl \
		> $(REPORTS_DIR)/check_macros.log 2>&1 || { tail -12 $(REPORTS_DIR)/check_macros.log; exit 1; }
	python3 $(ECO_SCRIPTS)/compare_checks.py $(REPORTS_DIR)/before.tsv $(REPORTS_DIR)/after.tsv \
		> $(REPORTS_DIR)/compare_checks.txt || { cat $(REPORTS_DIR)/compare_checks.txt; exit 1; }
	grep -h '^check_' $(REPORTS_DIR)/check_banned.log $(REPORTS_DIR)/check_macros.log \
		| cat - $(REPORTS_DIR)/compare_checks.txt > $(REPORTS_DIR)/eco_check.txt
	cat $(REPORTS_DIR)/eco_check.txt

# A partition's abstract against the master it must equal (check_view.tcl)
.PHONY: do-eco-view-check
do-eco-view-check:
	mkdir -p $(REPORTS_DIR)
	REFERENCE=$(ECO_VIEW_REFERENCE) VIEW=$(ECO_VIEW) MASTER=tag_bank TECH_LEF=$(TECH_LEF) \
		$(OPENROAD_CMD) -no_splash $(ECO_SCRIPTS)/check_view.tcl > $(REPORTS_DIR)/view_check.log 2>&1 \
		|| { tail -8 $(REPORTS_DIR)/view_check.log; exit 1; }
	grep '^check_view' $(REPORTS_DIR)/view_check.log > $(REPORTS_DIR)/view_check.txt
	cat $(REPORTS_DIR)/view_check.txt
