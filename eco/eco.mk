# Kit-update ECO: stages of their own on copies of each level's final database
# Needs flow/common/stages.mk, both levels' rules.mk and eco/rules.mk before it.

ECO_DIR = build/eco
ECO_LIBERTY_DIR = $(ECO_DIR)/liberty

# ORFS for one level's ECO
# As in stages.mk, with the level's own config, but working in build/eco/LEVEL and with the scaled RC
# files and the banned cells on the command line, where the platform lets them be replaced.
eco_orfs = $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/common/orfs_targets.mk -f $(CURDIR)/eco/orfs_eco.mk \
	-f $(CURDIR)/eco/orfs_retime.mk \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(ECO_THREADS_$(1)) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_DIR)/$(1) \
	RESULTS_DIR=$(CURDIR)/$(ECO_DIR)/$(1)/results \
	LOG_DIR=$(CURDIR)/$(ECO_DIR)/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/$(ECO_DIR)/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/$(ECO_DIR)/$(1)/objects \
	DONT_USE_CELLS="$(ECO_DONT_USE_$(1)) $$(tr "\n" " " < $(KIT_UPDATE_DONT_USE))" \
	SET_RC_TCL=$(CURDIR)/$(KIT_UPDATE_SET_RC) RCX_RULES=$(CURDIR)/$(KIT_UPDATE_RULES) \
	ECO_DONT_USE=$(CURDIR)/$(KIT_UPDATE_DONT_USE) ECO_LIBERTY_DIR=$(CURDIR)/$(ECO_LIBERTY_DIR) \
	ECO_VIEWS_SS="$(ECO_VIEWS_$(1)_SS)" ECO_VIEWS_TT="$(ECO_VIEWS_$(1)_TT)" ECO_VIEWS_FF="$(ECO_VIEWS_$(1)_FF)" \
	$(ECO_SETTINGS_$(1))

# Sequential Liberty for the ECO's own timing
# OpenSTA passes no edge through an ICG whose enable or scan enable is held at 1, which leaves the
# registers behind the clock gates untimed in shift mode (1,792 endpoints of the partition). Sign-off
# times them, so the copies drop the condition on the gate's clock arc.
$(ECO_LIBERTY_DIR)/liberty.sha256: $(KIT_UPDATE_DIR)/kit_files.txt
	@mkdir -p $(@D)
	@for file in $$(awk '$$1 ~ /_LIB_FILES$$/ && $$2 ~ /_SEQ_/ { print $$2 }' $< | sort -u); do \
		sed 's/^ *when : "(ENA) + (!ENA \* SE)";$$//' $$file > $(@D)/$$(basename $$file) || exit 1; \
	done
	@cd $(@D) && sha256sum *.lib > $(@F).new && test -s $(@F).new \
		&& { if cmp -s $(@F).new $(@F); then rm $(@F).new; else mv $(@F).new $(@F); fi; }

# Frozen copy
# Made once from the level's final database and never refreshed by a later build of the level, so
# that the ECO keeps its start; LEVEL-eco-freeze takes a new copy.
ECO_FROZEN_FILES = 1_2_yosys.v 6_final.sdc 6_final.spef 6_final.v 6_final.gds 6_final.odb

# $(call eco_freeze,LEVEL)
define eco_freeze
	@for file in $(ECO_FROZEN_FILES); do test -f build/$(1)/results/$$file \
		|| { echo "FAIL eco: build/$(1)/results/$$file does not exist"; exit 1; }; done
	mkdir -p $(ECO_DIR)/$(1)/frozen
	for file in $(ECO_FROZEN_FILES); do cp -p build/$(1)/results/$$file $(ECO_DIR)/$(1)/frozen/ || exit 1; done
	if [ -d build/$(1)/abstract ]; then cp -p build/$(1)/abstract/* $(ECO_DIR)/$(1)/frozen/; fi
	cd $(ECO_DIR)/$(1)/frozen && sha256sum $$(ls | grep -v '^sha256.txt$$') > sha256.txt && cat sha256.txt
endef

$(ECO_DIR)/tag_bank/frozen/6_final.odb:
	$(call eco_freeze,tag_bank)

$(ECO_DIR)/aphidel_hs/frozen/6_final.odb:
	$(call eco_freeze,aphidel_hs)

.PHONY: tag_bank-eco-freeze aphidel_hs-eco-freeze
tag_bank-eco-freeze:
	rm -rf $(ECO_DIR)/tag_bank/frozen
	$(call eco_freeze,tag_bank)

aphidel_hs-eco-freeze:
	rm -rf $(ECO_DIR)/aphidel_hs/frozen
	$(call eco_freeze,aphidel_hs)

# One stage of a level's ECO
# $(call eco_stage,LEVEL,STAGE) needs ECO_RESULT_, ECO_TARGETS_ and ECO_INPUTS_ for LEVEL_STAGE, and
# optionally ECO_PREVIOUS_ (the stage before it) and ECO_ARGS_ (settings of this stage alone). As in
# stages.mk, the stamp holds a sha256 of every input, of the previous stage's result and of the settings.
define eco_stage
$(ECO_DIR)/$(1)/stamps/$(2).sha256: $$(if $$(ECO_PREVIOUS_$(1)_$(2)),$$(ECO_RESULT_$(1)_$$(ECO_PREVIOUS_$(1)_$(2)))) \
		$$(ECO_INPUTS_$(1)_$(2)) FORCE
	@mkdir -p $$(@D)
	@sh flow/common/digest.sh $$@ \
		"$$(FLOW_VERSIONS) $$(ECO_DONT_USE_$(1)) $$(ECO_SETTINGS_$(1)) $$(ECO_ARGS_$(1)_$(2))" \
		$$(if $$(ECO_PREVIOUS_$(1)_$(2)),$$(ECO_RESULT_$(1)_$$(ECO_PREVIOUS_$(1)_$(2)))) \
		$$(ECO_INPUTS_$(1)_$(2))

$$(ECO_RESULT_$(1)_$(2)): $(ECO_DIR)/$(1)/stamps/$(2).sha256
	$$(call eco_orfs,$(1)) $$(ECO_ARGS_$(1)_$(2)) $$(ECO_TARGETS_$(1)_$(2))

.PHONY: $(1)-eco-$(2)
$(1)-eco-$(2): $$(ECO_RESULT_$(1)_$(2))
endef

# Inputs of every level
ECO_KIT_FILES = $(KIT_UPDATE_DONT_USE) $(KIT_UPDATE_SET_RC) $(KIT_UPDATE_RULES) \
	$(ECO_LIBERTY_DIR)/liberty.sha256
ECO_TIMING_SCRIPTS = eco/check_timing.tcl eco/session.tcl eco/extract.tcl eco/orfs_eco.mk

# Stages of a level
# before: the frozen layout extracted with the scaled rules and timed at every corner in both modes.
# swap: banned cells replaced, placed and routed (swap_cells.tcl). repair: slew, capacitance, setup
# and hold under the scaled wires, one corner and mode a session, then the changed cells placed and
# routed (repair.tcl, reroute.tcl). final: ORFS's final report (extraction with the scaled rules),
# netlist and GDS. check: no banned cell, macros as frozen, and timing as in before.
# $(call eco_level,LEVEL)
define eco_level
ECO_FROZEN_$(1) = $(ECO_DIR)/$(1)/frozen/6_final.odb

ECO_RESULT_$(1)_before = $(ECO_DIR)/$(1)/reports/before.tsv
ECO_TARGETS_$(1)_before = do-eco-check
ECO_ARGS_$(1)_before = ECO_CHECK_NAME=before ECO_CHECK_DB=$(CURDIR)/$$(ECO_FROZEN_$(1)) \
	ECO_CHECK_SPEF=$(CURDIR)/$(ECO_DIR)/$(1)/objects/frozen_scaled.spef ECO_CHECK_EXTRACT=1
ECO_INPUTS_$(1)_before = $$(ECO_FROZEN_$(1)) $$(ECO_KIT_FILES) $$(ECO_TIMING_SCRIPTS) $$(ECO_VIEW_FILES_$(1)) \
	constraints/$(1).sdc constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

ECO_RESULT_$(1)_swap = $(ECO_DIR)/$(1)/results/6_1_swap.odb
ECO_TARGETS_$(1)_swap = do-eco-swap
ECO_INPUTS_$(1)_swap = $$(ECO_FROZEN_$(1)) $$(ECO_KIT_FILES) $$(ECO_VIEW_FILES_$(1)) \
	eco/swap_cells.tcl eco/place_route.tcl eco/route_retry.sh eco/orfs_eco.mk flow/$(1)/config.mk

ECO_RESULT_$(1)_repair = $(ECO_DIR)/$(1)/results/6_1_fill.odb
ECO_PREVIOUS_$(1)_repair = swap
ECO_TARGETS_$(1)_repair = do-eco-repair
ECO_ARGS_$(1)_repair = ECO_REPAIR_TCL='$(foreach session,SS SS_SHIFT TT TT_SHIFT FF FF_SHIFT,$(CURDIR)/eco/repair.tcl:$(session)) \
	$(CURDIR)/eco/reroute.tcl'
ECO_INPUTS_$(1)_repair = $$(ECO_KIT_FILES) $$(ECO_VIEW_FILES_$(1)) eco/repair.tcl eco/reroute.tcl \
	eco/place_route.tcl eco/route_retry.sh eco/extract.tcl eco/orfs_eco.mk flow/common/vt_swap.tcl flow/common/hold_fix.tcl \
	constraints/$(1).sdc constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

ECO_RESULT_$(1)_final = $(ECO_DIR)/$(1)/results/6_final.gds
ECO_PREVIOUS_$(1)_final = repair
ECO_TARGETS_$(1)_final = do-6_final.sdc do-6_report do-gds
ECO_INPUTS_$(1)_final = $$(ECO_KIT_FILES) flow/$(1)/config.mk

ECO_RESULT_$(1)_check = $(ECO_DIR)/$(1)/reports/eco_check.txt
ECO_PREVIOUS_$(1)_check = final
ECO_TARGETS_$(1)_check = do-eco-check do-eco-layout-check
ECO_ARGS_$(1)_check = ECO_CHECK_NAME=after ECO_CHECK_DB=$(CURDIR)/$(ECO_DIR)/$(1)/results/6_final.odb \
	ECO_CHECK_SPEF=$(CURDIR)/$(ECO_DIR)/$(1)/results/6_final.spef ECO_MACROS=$$(ECO_MACROS_$(1))
ECO_INPUTS_$(1)_check = $$(ECO_KIT_FILES) $$(ECO_TIMING_SCRIPTS) $$(ECO_VIEW_FILES_$(1)) $$(ECO_RESULT_$(1)_before) \
	eco/check_banned.tcl eco/check_macros.tcl eco/compare_checks.py \
	constraints/$(1).sdc constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
endef

# tag_bank
# The SRAM has a typical view only, which serves every corner, as in sign-off.
ECO_THREADS_tag_bank = 4
ECO_DONT_USE_tag_bank = $(TAG_BANK_DONT_USE)
ECO_MACROS_tag_bank = 8
ECO_VIEW_FILES_tag_bank =
ECO_VIEWS_tag_bank_SS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ECO_VIEWS_tag_bank_TT = $(ECO_VIEWS_tag_bank_SS)
ECO_VIEWS_tag_bank_FF = $(ECO_VIEWS_tag_bank_SS)

# Margins in ps, and percent for slew and capacitance. Hold keeps 5 ps because flat timing of the die
# read hold inside a block 4 to 6 ps worse than the block alone. The router takes about 10 GB here
# with two threads or four, so the swap and repair stages each need that much free. It gets ten
# threads, since the top's ECO waits for the partition's views.
ECO_SETTINGS_tag_bank = ECO_ROUTE_THREADS=10 ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5

$(eval $(call eco_level,tag_bank))

# Views for the top, one corner a session (flow/common/abstract.tcl), from the ECO's final database
# and its scaled parasitics, and held to the frozen partition's outline, pins and obstructions
ECO_RESULT_tag_bank_abstract = $(ECO_DIR)/tag_bank/reports/view_check.txt
ECO_PREVIOUS_tag_bank_abstract = check
ECO_TARGETS_tag_bank_abstract = do-abstract do-eco-view-check
ECO_ARGS_tag_bank_abstract = ABSTRACT_STAGE=6_final \
	ECO_VIEW_REFERENCE=$(CURDIR)/$(ECO_DIR)/tag_bank/frozen/tag_bank.lef \
	ECO_VIEW=$(CURDIR)/$(ECO_DIR)/tag_bank/abstract/tag_bank.lef
ECO_INPUTS_tag_bank_abstract = constraints/tag_bank.sdc flow/common/abstract.tcl flow/common/orfs_targets.mk \
	eco/check_view.tcl

$(foreach stage,before swap repair final check abstract,$(eval $(call eco_stage,tag_bank,$(stage))))

# aphidel_hs
# It reads the partition's ECO views, whose LEF must equal the master in the top's frozen database
# (view stage). Its router peaked at 34 GB on ten threads in the flow, so this runs alone on the machine.
ECO_THREADS_aphidel_hs = 8
ECO_DONT_USE_aphidel_hs = $(APHIDEL_HS_DONT_USE)
ECO_MACROS_aphidel_hs = 8
ECO_PARTITION_VIEWS = $(ECO_DIR)/tag_bank/abstract
ECO_VIEW_FILES_aphidel_hs = $(ECO_DIR)/aphidel_hs/reports/view_check.txt
ECO_VIEWS_aphidel_hs_SS = $(CURDIR)/$(ECO_PARTITION_VIEWS)/tag_bank_SS.lib
ECO_VIEWS_aphidel_hs_TT = $(CURDIR)/$(ECO_PARTITION_VIEWS)/tag_bank_TT.lib
ECO_VIEWS_aphidel_hs_FF = $(CURDIR)/$(ECO_PARTITION_VIEWS)/tag_bank_FF.lib
ECO_SETTINGS_aphidel_hs = ECO_ROUTE_THREADS=10 ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=2 \
	TAG_BANK_ABSTRACT=$(CURDIR)/$(ECO_PARTITION_VIEWS)

$(eval $(call eco_level,aphidel_hs))

# The swap's resized and added cells, and the repair's, are routed with the whole top from the guides
# (eco/place_route.tcl, ECO_ROUTE_ALL). On T26 the repair's reroute of its 16 nets alone stopped on
# DRT-1231 in the router's second pass, on a scan enable net that it had not touched.
ECO_ARGS_aphidel_hs_swap = ECO_ROUTE_ALL=1
ECO_ARGS_aphidel_hs_repair += ECO_ROUTE_ALL=1

# The whole reroute changes every wire that the repair timed (T26: setup from +5.6 ps to -31.3 ps at
# SS), so the final stage first swaps flavours on the rerouted layout's failing setup paths
# (eco/retime.tcl). The repair's own database is kept as 6_1_repaired.odb, which the final stage reads.
ECO_TARGETS_aphidel_hs_repair = do-eco-repair do-eco-keep-repair
ECO_RESULT_aphidel_hs_repair = $(ECO_DIR)/aphidel_hs/results/6_1_repaired.odb

ECO_RESULT_aphidel_hs_view = $(ECO_DIR)/aphidel_hs/reports/view_check.txt
ECO_TARGETS_aphidel_hs_view = do-eco-view-check
ECO_ARGS_aphidel_hs_view = ECO_VIEW_REFERENCE=$(CURDIR)/$(ECO_FROZEN_aphidel_hs) \
	ECO_VIEW=$(CURDIR)/$(ECO_PARTITION_VIEWS)/tag_bank.lef
ECO_INPUTS_aphidel_hs_view = $(ECO_FROZEN_aphidel_hs) $(ECO_RESULT_tag_bank_abstract) \
	$(ECO_PARTITION_VIEWS)/tag_bank_SS.lib $(ECO_PARTITION_VIEWS)/tag_bank_TT.lib \
	$(ECO_PARTITION_VIEWS)/tag_bank_FF.lib eco/check_view.tcl

# The partition's views stand once its abstract stage has checked them.
$(addprefix $(ECO_PARTITION_VIEWS)/,tag_bank.lef tag_bank_SS.lib tag_bank_TT.lib tag_bank_FF.lib): \
	$(ECO_RESULT_tag_bank_abstract) ;

# The GDS merge takes the partition's layout from its ECO.
ECO_ARGS_aphidel_hs_final = ADDITIONAL_GDS=$(CURDIR)/$(ECO_DIR)/tag_bank/results/6_final.gds
ECO_TARGETS_aphidel_hs_final = do-eco-retime do-6_final.sdc do-6_report do-gds
ECO_INPUTS_aphidel_hs_final += $(ECO_DIR)/tag_bank/results/6_final.gds flow/aphidel_hs/final.tcl \
	eco/retime.tcl eco/orfs_retime.mk eco/extract.tcl flow/common/vt_swap.tcl constraints/aphidel_hs_func.sdc \
	constraints/aphidel_hs.sdc

$(foreach stage,view before swap repair final check,$(eval $(call eco_stage,aphidel_hs,$(stage))))

# Picture of the ECO's routed top with the last router's violation markers, drawn as the frozen
# top's (aphidel_hs-image-final): build/eco/aphidel_hs/aphidel_hs_final.png
.PHONY: aphidel_hs-eco-image
aphidel_hs-eco-image: aphidel_hs-eco-final
	$(call eco_orfs,aphidel_hs) run RUN_SCRIPT=$(CURDIR)/flow/aphidel_hs/image.tcl RUN_LOG_NAME_STEM=image_final \
		IMAGE_DB=6_final IMAGE_DRC=$(CURDIR)/$(ECO_DIR)/aphidel_hs/reports/6_1_repair_drc.rpt
	QT_QPA_PLATFORM=offscreen klayout -z -rd tsv=$(ECO_DIR)/aphidel_hs/objects/6_final.tsv \
		-rd png=$(ECO_DIR)/aphidel_hs/aphidel_hs_final.png -r flow/aphidel_hs/image.py

.PHONY: clean-eco
clean-eco:
	rm -rf $(ECO_DIR)/tag_bank/results $(ECO_DIR)/tag_bank/objects $(ECO_DIR)/tag_bank/logs \
		$(ECO_DIR)/tag_bank/reports $(ECO_DIR)/tag_bank/abstract $(ECO_DIR)/tag_bank/stamps \
		$(ECO_DIR)/aphidel_hs/results $(ECO_DIR)/aphidel_hs/objects $(ECO_DIR)/aphidel_hs/logs \
		$(ECO_DIR)/aphidel_hs/reports $(ECO_DIR)/aphidel_hs/stamps
