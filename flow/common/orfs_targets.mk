# Targets run inside ORFS's make, with its variables

FLOW_SCRIPTS = $(PROJECT_DIR)/flow/common
ABSTRACT_DIR = $(WORK_HOME)/abstract
ABSTRACT_STAGE ?= 3_place

# Views for the top
# One openroad session a corner, because with several corners loaded every view gets the slow
# clock-to-output. write_timing_model would count the clock port's driver into every arc, so the
# views are written from the flow SDC without set_driving_cell.
ABSTRACT_LIBS_SS = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
ABSTRACT_LIBS_TT = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
ABSTRACT_LIBS_FF = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# cfg_clk in the top's views
# write_timing_model makes a port's arcs only against clocks defined on a port, so the registers of
# cfg_clk, which the flow SDC generates at the output of the ICG in cfg_regs, would give the AXI ports
# none. The top's views drop cfg_clk and let clk pass the gate, and the AXI budgets count from clk with
# the two clk cycles of a cfg_clk period stated as multicycles (the arcs do not depend on them). The
# hold cut into cfg_clk goes with it, since a view's session loads one corner.
ABSTRACT_VIEWS_SDC = $(ABSTRACT_DIR)/$(DESIGN_NAME)_views.sdc
ABSTRACT_AXI_INPUTS = [get_ports -filter "direction == input" axi_*]
ABSTRACT_AXI_OUTPUTS = [get_ports -filter "direction == output" axi_*]
ABSTRACT_SDC_aphidel_hs = sed -i -e '/create_generated_clock -name cfg_clk /d' -e '/\[get_clocks cfg_clk\]/d' \
		-e 's/at_mean_arrival cfg_clk\]/at_mean_arrival clk]/' \
		-e '$$a set_multicycle_path 2 -setup -from $(ABSTRACT_AXI_INPUTS)' \
		-e '$$a set_multicycle_path 1 -hold -from $(ABSTRACT_AXI_INPUTS)' \
		-e '$$a set_multicycle_path 2 -setup -to $(ABSTRACT_AXI_OUTPUTS)' \
		-e '$$a set_multicycle_path 1 -hold -to $(ABSTRACT_AXI_OUTPUTS)' $(ABSTRACT_VIEWS_SDC) \
	&& if grep -v '^ *\#' $(ABSTRACT_VIEWS_SDC) | grep -w cfg_clk; then \
		echo "FAIL $(ABSTRACT_VIEWS_SDC) still names cfg_clk"; exit 1; fi

.PHONY: do-abstract
do-abstract:
	mkdir -p $(ABSTRACT_DIR) $(LOG_DIR)
	grep -v '^set_driving_cell' $(SDC_FILE) > $(ABSTRACT_VIEWS_SDC)
	$(ABSTRACT_SDC_$(DESIGN_NAME))
	for corner in SS TT FF; do \
		case $$corner in \
			SS) libs="$(ABSTRACT_LIBS_SS)" ;; \
			TT) libs="$(ABSTRACT_LIBS_TT)" ;; \
			FF) libs="$(ABSTRACT_LIBS_FF)" ;; \
		esac; \
		ABSTRACT_CORNER=$$corner ABSTRACT_LIB_FILES="$$libs" ABSTRACT_DIR=$(ABSTRACT_DIR) \
		ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
		$(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/abstract.tcl \
			> $(LOG_DIR)/abstract_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/abstract_$$corner.log; exit 1; }; \
	done
	ls -l $(ABSTRACT_DIR)

# Repair on the routed database
# ECO_TCL lists the sessions of a level's repair, each 'SCRIPT' or 'SCRIPT:CORNER', run in order
# after extract.tcl has written the parasitics of 5_route.odb. A session with a corner finds it in
# ECO_CORNER. The last session writes 6_1_fill.odb and its SDC, which the final report reads.
.PHONY: do-eco
do-eco:
	mkdir -p $(LOG_DIR)
	EXTRACT_STAGE=5_route $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/extract.tcl > $(LOG_DIR)/6_1_extract.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/6_1_extract.log; exit 1; }
	for session in $(ECO_TCL); do \
		script=$${session%%:*}; corner=$${session#$$script}; corner=$${corner#:}; \
		log=$(LOG_DIR)/6_1_eco_$$(basename $$script .tcl)$${corner:+_$$corner}.log; \
		ECO_CORNER=$$corner $(TIME_CMD) $(OPENROAD_CMD) -no_splash $$script > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		tail -12 $$log; \
	done

# Placement report
REPORT_STAGE ?= 3_place

.PHONY: do-report
do-report:
	REPORT_STAGE=$(REPORT_STAGE) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/report.tcl \
		2>&1 | tee $(REPORTS_DIR)/$(REPORT_STAGE)_figures.rpt

# Layout picture
# OpenROAD's save_image renders nothing without a display, so klayout draws the DEF.
IMAGE_STAGE ?= 3_place
IMAGE_ROUTING ?= 0

.PHONY: do-image
do-image:
	IMAGE_STAGE=$(IMAGE_STAGE) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/image.tcl > $(LOG_DIR)/image.log 2>&1
	$(KLAYOUT_CMD) -zz -r $(FLOW_SCRIPTS)/image.py -rd def_file=$(OBJECTS_DIR)/$(IMAGE_STAGE).def \
		-rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd width=2000 -rd routing=$(IMAGE_ROUTING) \
		-rd out=$(REPORTS_DIR)/$(DESIGN_NAME)_$(IMAGE_STAGE).png >> $(LOG_DIR)/image.log 2>&1
	ls -l $(REPORTS_DIR)/$(DESIGN_NAME)_$(IMAGE_STAGE).png

# Flow check
CHECK_STAGE ?= 3_3_place_gp

.PHONY: do-flow-check
do-flow-check:
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/flow_check.tcl \
		2>&1 | tee $(LOG_DIR)/flow_check.log
