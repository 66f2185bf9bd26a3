# Session targets, run inside ORFS's make (see stages.mk)

# Sessions, each 'SCRIPT' or 'SCRIPT:CORNER', run in order; a session with a corner finds it in
# ECO_CORNER. Each logs to LOG_DIR/PREFIX_SCRIPT[_CORNER].log.
define run_sessions
	for session in $(1); do \
		script=$${session%%:*}; corner=$${session#$$script}; corner=$${corner#:}; \
		log=$(LOG_DIR)/$(2)_$$(basename $$script .tcl)$${corner:+_$$corner}.log; \
		ECO_CORNER=$$corner $(TIME_CMD) $(OPENROAD_CMD) -no_splash $$script > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		tail -12 $$log; \
	done
endef

# Hold before detailed routing
# The global-route stage keeps its database as 5_1_grt_repaired.odb. HOLD_TCL lists sessions as
# ECO_TCL does for the repair on the routed database; they work on a copy, 5_1_hold.odb, and the
# last writes 5_1_grt.odb, which detailed routing reads.
.PHONY: do-keep-grt do-hold
do-keep-grt:
	cp $(RESULTS_DIR)/5_1_grt.odb $(RESULTS_DIR)/5_1_grt_repaired.odb
	cp $(RESULTS_DIR)/5_1_grt.sdc $(RESULTS_DIR)/5_1_grt_repaired.sdc

do-hold:
	mkdir -p $(LOG_DIR)
	cp $(RESULTS_DIR)/5_1_grt_repaired.odb $(RESULTS_DIR)/5_1_hold.odb
	cp $(RESULTS_DIR)/5_1_grt_repaired.sdc $(RESULTS_DIR)/5_1_grt.sdc
	$(call run_sessions,$(HOLD_TCL),5_1_hold)
