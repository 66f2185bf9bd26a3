# Flow stages run through ORFS, each redone when the content of its inputs changes

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 4

# ORFS for one level
# Every level builds in build/LEVEL, with ORFS's folders one level deep, and our own
# targets (orfs_targets.mk, orfs_sessions.mk) run inside ORFS's make so that they see its variables.
orfs = $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/common/orfs_targets.mk \
	-f $(CURDIR)/flow/common/orfs_sessions.mk \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	RESULTS_DIR=$(CURDIR)/build/$(1)/results \
	LOG_DIR=$(CURDIR)/build/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
	$(ORFS_ARGS_$(1))

# Tool versions
# Part of every stamp, so that an update of the installed tools redoes the flow.
FLOW_VERSIONS = $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

# Threads
# Pinned for each stage, so that a run repeats exactly whatever NUM_CORES make is given:
# THREADS_LEVEL_STAGE, else THREADS_LEVEL, else 4. The count is not part of the stamp.
stage_threads = $(or $(THREADS_$(1)_$(2)),$(THREADS_$(1)),4)

# One stage of a level
# $(call orfs_stage,LEVEL,STAGE) needs, for LEVEL_STAGE: RESULT_ (the file it makes last),
# TARGETS_ (ORFS targets), INPUTS_ (files it reads), and optionally PREVIOUS_ (the stage
# before it) and ORFS_ARGS_ (settings of this stage alone). The stamp holds a sha256 of
# every input, of the previous stage's result, and of the settings, so that a stage whose
# result comes out the same stops the rerun there.
define orfs_stage
build/$(1)/stamps/$(2).sha256: $$(if $$(PREVIOUS_$(1)_$(2)),$$(RESULT_$(1)_$$(PREVIOUS_$(1)_$(2)))) FORCE
	@mkdir -p $$(@D)
	@sh flow/common/digest.sh $$@ \
		"$$(FLOW_VERSIONS) $$(ORFS_ARGS_$(1)) $$(ORFS_ARGS_$(1)_$(2))" \
		$$(if $$(PREVIOUS_$(1)_$(2)),$$(RESULT_$(1)_$$(PREVIOUS_$(1)_$(2)))) \
		$$(INPUTS_$(1)_$(2))

$$(RESULT_$(1)_$(2)): build/$(1)/stamps/$(2).sha256
	$$(call orfs,$(1)) $$(ORFS_ARGS_$(1)_$(2)) NUM_CORES=$$(call stage_threads,$(1),$(2)) \
		$$(TARGETS_$(1)_$(2))

.PHONY: $(1)-$(2)
$(1)-$(2): $$(RESULT_$(1)_$(2))
endef

.PHONY: FORCE
FORCE:
