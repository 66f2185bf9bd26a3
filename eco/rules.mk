# Kit update: banned cells and scaled wire capacitance, written under build/kit_update

KIT_UPDATE_DIR = build/kit_update
KIT_UPDATE_CONFIGS = $(CURDIR)/flow/tag_bank/config.mk $(CURDIR)/flow/aphidel_hs/config.mk
KIT_UPDATE_SCALE = M1=1.08 M2=1.08 M3=1.08 M4=1.05 M5=1.05 M6=1.05 M7=1.05

KIT_UPDATE_DONT_USE = $(KIT_UPDATE_DIR)/dont_use.txt
KIT_UPDATE_SET_RC = $(KIT_UPDATE_DIR)/setRC.tcl
KIT_UPDATE_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.rules

.PHONY: kit-update
kit-update: $(KIT_UPDATE_DONT_USE) $(KIT_UPDATE_SET_RC) $(KIT_UPDATE_RULES)

# Kit files as each level's flow reads them
# Rewritten only when the list changes. kit_files picks from it by variable name.
$(KIT_UPDATE_DIR)/kit_files.txt: FORCE
	@mkdir -p $(@D)
	@sh eco/kit_files.sh $(FLOW_HOME) $(KIT_UPDATE_CONFIGS) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

kit_files = $(shell awk '$$1 ~ /$(1)/ { print $$2 }' $(KIT_UPDATE_DIR)/kit_files.txt)

# Banned cells
$(KIT_UPDATE_DIR)/stamps/dont_use.sha256: $(KIT_UPDATE_DIR)/kit_files.txt FORCE
	@mkdir -p $(@D)
	@sh flow/common/digest.sh $@ "$(FLOW_VERSIONS)" eco/dont_use.tcl $(KIT_UPDATE_DIR)/kit_files.txt \
		$(call kit_files,_LIB_FILES$$)

$(KIT_UPDATE_DONT_USE): $(KIT_UPDATE_DIR)/stamps/dont_use.sha256
	@LIBERTY_FILES="$(call kit_files,_LIB_FILES$$)" DONT_USE_OUT=$@ \
		sta -no_init -no_splash -exit eco/dont_use.tcl > $(KIT_UPDATE_DIR)/dont_use.log 2>&1 \
		|| { cat $(KIT_UPDATE_DIR)/dont_use.log; exit 1; }
	@grep -v '^Warning' $(KIT_UPDATE_DIR)/dont_use.log

# Scaled layer RC and extraction rules
$(KIT_UPDATE_DIR)/stamps/rc.sha256: $(KIT_UPDATE_DIR)/kit_files.txt FORCE
	@mkdir -p $(@D)
	@sh flow/common/digest.sh $@ "$(KIT_UPDATE_SCALE)" eco/scale_rc.py $(KIT_UPDATE_DIR)/kit_files.txt \
		$(call kit_files,^(SET_RC_TCL|RCX_RULES|TECH_LEF)$$)

$(KIT_UPDATE_SET_RC) $(KIT_UPDATE_RULES) &: $(KIT_UPDATE_DIR)/stamps/rc.sha256
	@python3 eco/scale_rc.py --set-rc $(call kit_files,^SET_RC_TCL$$) --rules $(call kit_files,^RCX_RULES$$) \
		--tech-lef $(call kit_files,^TECH_LEF$$) --out $(KIT_UPDATE_DIR) $(KIT_UPDATE_SCALE)
	@test "$$(basename $(call kit_files,^SET_RC_TCL$$))" = $(notdir $(KIT_UPDATE_SET_RC)) \
		&& test "$$(basename $(call kit_files,^RCX_RULES$$))" = $(notdir $(KIT_UPDATE_RULES)) \
		|| { echo "FAIL kit-update: the kit's RC files are no longer setRC.tcl and rcx_patterns.rules"; exit 1; }

# Estimate on the final databases
# Each level is extracted with the kit's rules and with the scaled ones, then timed at SS in the
# functional mode. With the kit's rules the top reads the flow's SS view of the partition, and with
# the scaled rules a view written the same way from the partition's scaled parasitics. Counts,
# endpoints and comparisons go to build/kit_update/estimate.
KIT_UPDATE_ESTIMATE = $(KIT_UPDATE_DIR)/estimate
KIT_UPDATE_ODB_tag_bank = build/tag_bank/results/6_final.odb
KIT_UPDATE_ODB_aphidel_hs = build/aphidel_hs/results/6_final.odb
KIT_UPDATE_SDC_tag_bank = constraints/tag_bank_func.sdc
KIT_UPDATE_SDC_aphidel_hs = constraints/aphidel_hs_func.sdc
KIT_UPDATE_VIEWS_tag_bank_kit = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
KIT_UPDATE_VIEWS_tag_bank_scaled = $(KIT_UPDATE_VIEWS_tag_bank_kit)
KIT_UPDATE_VIEWS_aphidel_hs_kit = build/tag_bank/abstract/tag_bank_SS.lib
KIT_UPDATE_VIEWS_aphidel_hs_scaled = $(KIT_UPDATE_ESTIMATE)/tag_bank_SS_scaled.lib
kit_update_rules_kit = $(call kit_files,^RCX_RULES$$)
kit_update_rules_scaled = $(KIT_UPDATE_RULES)
kit_update_libraries = $(call kit_files,^WC_NLDM_LIB_FILES$$)

.PHONY: kit-update-estimate
kit-update-estimate: $(KIT_UPDATE_ESTIMATE)/banned_cells.txt \
	$(KIT_UPDATE_ESTIMATE)/tag_bank_compare.txt $(KIT_UPDATE_ESTIMATE)/aphidel_hs_compare.txt

$(KIT_UPDATE_ESTIMATE)/banned_cells.txt: $(KIT_UPDATE_DONT_USE) $(KIT_UPDATE_ODB_tag_bank) $(KIT_UPDATE_ODB_aphidel_hs)
	@mkdir -p $(@D)
	@DONT_USE=$(KIT_UPDATE_DONT_USE) ODB_FILES="$(KIT_UPDATE_ODB_tag_bank) $(KIT_UPDATE_ODB_aphidel_hs)" \
		COUNT_OUT=$@ openroad -no_init -no_splash -exit eco/count_cells.tcl > $(@:.txt=.log) 2>&1 \
		|| { cat $(@:.txt=.log); exit 1; }
	@cat $@

# $(call kit_update_timing,LEVEL,RULES), RULES kit or scaled
define kit_update_timing
$(KIT_UPDATE_ESTIMATE)/$(1)_$(2).spef: $(KIT_UPDATE_ODB_$(1)) $(KIT_UPDATE_RULES) $(KIT_UPDATE_DIR)/kit_files.txt eco/extract.tcl
	@mkdir -p $$(@D)
	ODB=$(KIT_UPDATE_ODB_$(1)) RULES=$$(kit_update_rules_$(2)) SPEF=$$@ \
		openroad -threads 4 -no_init -no_splash -exit eco/extract.tcl > $$(@:.spef=_extract.log) 2>&1 \
		|| { tail -20 $$(@:.spef=_extract.log); exit 1; }

$(KIT_UPDATE_ESTIMATE)/$(1)_$(2).tsv: $(KIT_UPDATE_ESTIMATE)/$(1)_$(2).spef $(KIT_UPDATE_SDC_$(1)) \
		$(KIT_UPDATE_VIEWS_$(1)_$(2)) eco/timing.tcl eco/session.tcl
	ODB=$(KIT_UPDATE_ODB_$(1)) SPEF=$$< SDC=$(KIT_UPDATE_SDC_$(1)) ENDPOINTS=$$@ \
		LIBERTY_FILES="$$(kit_update_libraries) $(KIT_UPDATE_VIEWS_$(1)_$(2))" \
		openroad -threads 4 -no_init -no_splash -exit eco/timing.tcl > $$(@:.tsv=_timing.log) 2>&1 \
		|| { tail -20 $$(@:.tsv=_timing.log); exit 1; }
endef

$(foreach level,tag_bank aphidel_hs,$(foreach rules,kit scaled,\
	$(eval $(call kit_update_timing,$(level),$(rules)))))

$(KIT_UPDATE_ESTIMATE)/tag_bank_SS_scaled.lib: $(KIT_UPDATE_ESTIMATE)/tag_bank_scaled.spef \
		build/tag_bank/abstract/tag_bank_views.sdc eco/view.tcl eco/session.tcl
	ODB=$(KIT_UPDATE_ODB_tag_bank) SPEF=$< SDC=build/tag_bank/abstract/tag_bank_views.sdc VIEW=$@ NAME=tag_bank_SS \
		LIBERTY_FILES="$(kit_update_libraries) $(KIT_UPDATE_VIEWS_tag_bank_kit)" \
		openroad -threads 4 -no_init -no_splash -exit eco/view.tcl > $(@:.lib=.log) 2>&1 \
		|| { tail -20 $(@:.lib=.log); exit 1; }

$(KIT_UPDATE_ESTIMATE)/%_compare.txt: $(KIT_UPDATE_ESTIMATE)/%_kit.tsv $(KIT_UPDATE_ESTIMATE)/%_scaled.tsv eco/compare_timing.py
	@python3 eco/compare_timing.py $(KIT_UPDATE_ESTIMATE)/$*_kit.tsv $(KIT_UPDATE_ESTIMATE)/$*_scaled.tsv > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: clean-kit-update
clean-kit-update:
	rm -rf $(KIT_UPDATE_DIR)
