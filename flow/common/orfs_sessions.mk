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
# last writes 5_1_grt.odb, which detailed routing reads. HOLD_PARASITICS_TCL, where the level sets
# it, runs first and writes the parasitics that the sessions read.
.PHONY: do-keep-grt do-hold
do-keep-grt:
	cp $(RESULTS_DIR)/5_1_grt.odb $(RESULTS_DIR)/5_1_grt_repaired.odb
	cp $(RESULTS_DIR)/5_1_grt.sdc $(RESULTS_DIR)/5_1_grt_repaired.sdc

do-hold:
	mkdir -p $(LOG_DIR)
	cp $(RESULTS_DIR)/5_1_grt_repaired.odb $(RESULTS_DIR)/5_1_hold.odb
	cp $(RESULTS_DIR)/5_1_grt_repaired.sdc $(RESULTS_DIR)/5_1_grt.sdc
	$(call run_sessions,$(HOLD_PARASITICS_TCL) $(HOLD_TCL),5_1_hold)

# Routing check
# Detailed routing is bounded at the top (DETAILED_ROUTE_END_ITERATION). A run that stops at its
# bound with violations left must not go on to be signed off as final, so its database is set aside
# as ROUTE_CHECK_DB_unfinished.odb and the stage fails. ROUTE_CHECK_LOG names the router's log.
ROUTE_CHECK_LOG ?= 5_2_route.log
ROUTE_CHECK_DB ?= 5_2_route

.PHONY: do-route-check
do-route-check:
	@count=$$(grep -o 'Number of violations = [0-9]*' $(LOG_DIR)/$(ROUTE_CHECK_LOG) | tail -1 | grep -o '[0-9]*$$'); \
	if [ -z "$$count" ] || [ "$$count" -ne 0 ]; then \
		echo "route check: FAIL, detailed routing left $${count:-an unknown number of} violations ($(LOG_DIR)/$(ROUTE_CHECK_LOG))"; \
		mv $(RESULTS_DIR)/$(ROUTE_CHECK_DB).odb $(RESULTS_DIR)/$(ROUTE_CHECK_DB)_unfinished.odb; \
		exit 1; \
	fi; \
	echo "route check: detailed routing ended with no violation ($(LOG_DIR)/$(ROUTE_CHECK_LOG))"
