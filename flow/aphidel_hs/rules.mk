# aphidel_hs settings
# As for the partition, the platform's list is replaced on the command line. SLVT is kept out of
# mapping and left to timing repair.
APHIDEL_HS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
ORFS_ARGS_aphidel_hs = DONT_USE_CELLS='$(APHIDEL_HS_DONT_USE)'
ORFS_ARGS_aphidel_hs_synth = DONT_USE_CELLS='$(APHIDEL_HS_DONT_USE) *_ASAP7_75t_SL'

# aphidel_hs synthesis
# The partitions are black boxes read from their abstract, which is built first.
RESULT_aphidel_hs_synth = build/aphidel_hs/results/1_synth.odb
TARGETS_aphidel_hs_synth = do-yosys-canonicalize do-yosys do-1_synth
include flow/aphidel_hs/rtl.mk
APHIDEL_HS_ABSTRACT = $(addprefix build/tag_bank/abstract/,tag_bank.lef tag_bank_SS.lib tag_bank_FF.lib)
INPUTS_aphidel_hs_synth = $(APHIDEL_HS_RTL:$(CURDIR)/%=%) designs/aphidel_hs.json \
	constraints/aphidel_hs.sdc flow/aphidel_hs/config.mk flow/aphidel_hs/rtl.mk $(APHIDEL_HS_ABSTRACT)
build/aphidel_hs/stamps/synth.sha256: $(RESULT_tag_bank_abstract)

# aphidel_hs floorplan
RESULT_aphidel_hs_floorplan = build/aphidel_hs/results/2_floorplan.odb
PREVIOUS_aphidel_hs_floorplan = synth
TARGETS_aphidel_hs_floorplan = do-floorplan
INPUTS_aphidel_hs_floorplan = flow/aphidel_hs/config.mk flow/aphidel_hs/pins.tcl \
	flow/aphidel_hs/partitions.tcl flow/aphidel_hs/floorplan.tcl flow/aphidel_hs/pdn.tcl \
	flow/aphidel_hs/bumps.tcl flow/common/dont_use.tcl flow/common/scan_swap.tcl

# aphidel_hs global placement and scan stitching
RESULT_aphidel_hs_global-place = build/aphidel_hs/results/3_3_place_gp.odb
PREVIOUS_aphidel_hs_global-place = floorplan
TARGETS_aphidel_hs_global-place = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
INPUTS_aphidel_hs_global-place = flow/aphidel_hs/config.mk flow/aphidel_hs/scan.tcl

# aphidel_hs repair and detailed placement
RESULT_aphidel_hs_place = build/aphidel_hs/results/3_place.odb
PREVIOUS_aphidel_hs_place = global-place
TARGETS_aphidel_hs_place = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
INPUTS_aphidel_hs_place = flow/aphidel_hs/config.mk flow/aphidel_hs/head.tcl flow/aphidel_hs/place.tcl

$(foreach stage,synth floorplan global-place place,$(eval $(call orfs_stage,aphidel_hs,$(stage))))

# aphidel_hs reports
.PHONY: aphidel_hs-report aphidel_hs-image clean-aphidel_hs
aphidel_hs-report: aphidel_hs-place
	$(call orfs,aphidel_hs) run RUN_SCRIPT=$(CURDIR)/flow/aphidel_hs/report.tcl RUN_LOG_NAME_STEM=report

aphidel_hs-image: aphidel_hs-place
	$(call orfs,aphidel_hs) run RUN_SCRIPT=$(CURDIR)/flow/aphidel_hs/image.tcl RUN_LOG_NAME_STEM=image
	QT_QPA_PLATFORM=offscreen klayout -z -rd tsv=build/aphidel_hs/objects/3_place.tsv \
		-rd png=build/aphidel_hs/aphidel_hs_placed.png -r flow/aphidel_hs/image.py

clean-aphidel_hs:
	rm -rf build/aphidel_hs
