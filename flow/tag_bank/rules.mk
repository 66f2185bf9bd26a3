# tag_bank settings
# The platform's list is replaced on the command line, where it has to be. Clock gates stay
# usable because the RTL instantiates them. DFFHQx4 has no scan twin, and scan flops are
# swapped in by the flow rather than chosen by the tools.
TAG_BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
ORFS_ARGS_tag_bank = DONT_USE_CELLS='$(TAG_BANK_DONT_USE)'

# SLVT is kept out of mapping, which would otherwise take it for every gate, and is left to
# timing repair after placement.
ORFS_ARGS_tag_bank_synth = DONT_USE_CELLS='$(TAG_BANK_DONT_USE) *_ASAP7_75t_SL'

# tag_bank synthesis
RESULT_tag_bank_synth = build/tag_bank/results/1_synth.odb
TARGETS_tag_bank_synth = do-yosys-canonicalize do-yosys do-1_synth
include flow/tag_bank/rtl.mk
INPUTS_tag_bank_synth = $(TAG_BANK_RTL:$(CURDIR)/%=%) designs/tag_bank.json \
	constraints/tag_bank.sdc flow/tag_bank/config.mk flow/tag_bank/rtl.mk

# tag_bank floorplan
RESULT_tag_bank_floorplan = build/tag_bank/results/2_floorplan.odb
PREVIOUS_tag_bank_floorplan = synth
TARGETS_tag_bank_floorplan = do-floorplan
# The SDC that synthesis passes on is an input, so that a change of constraints alone redoes the
# floorplan and placement (run P11 kept P10's placement and its output drivers, sized for 10 fF).
INPUTS_tag_bank_floorplan = flow/tag_bank/config.mk flow/tag_bank/floorplan.tcl \
	flow/tag_bank/pins.tcl flow/tag_bank/macros.tcl flow/tag_bank/pdn.tcl \
	flow/common/dont_use.tcl flow/common/scan_swap.tcl build/tag_bank/results/1_synth.sdc

# tag_bank global placement and scan stitching
RESULT_tag_bank_global-place = build/tag_bank/results/3_3_place_gp.odb
PREVIOUS_tag_bank_global-place = floorplan
TARGETS_tag_bank_global-place = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
INPUTS_tag_bank_global-place = flow/tag_bank/config.mk flow/common/scan_stitch.tcl

# tag_bank repair and detailed placement
RESULT_tag_bank_place = build/tag_bank/results/3_place.odb
PREVIOUS_tag_bank_place = global-place
TARGETS_tag_bank_place = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
INPUTS_tag_bank_place = flow/tag_bank/config.mk flow/tag_bank/place.tcl

# Setup reserve
# From the clock tree on, setup is repaired to 50 ps, which the partition keeps for the kit update.
# Placement repairs to 0, because its clocks are ideal and the SRAMs are clocked early only later.
TAG_BANK_SETUP_RESERVE = SETUP_SLACK_MARGIN=50

# tag_bank clock tree
# The port budgets count from the tree's mean arrival, so the stock repair after the tree is skipped
# and cts.tcl reads the SDC again before it repairs.
ORFS_ARGS_tag_bank_cts = $(TAG_BANK_SETUP_RESERVE)
RESULT_tag_bank_cts = build/tag_bank/results/4_cts.odb
PREVIOUS_tag_bank_cts = place
TARGETS_tag_bank_cts = do-4_1_cts do-4_cts
INPUTS_tag_bank_cts = flow/tag_bank/config.mk flow/tag_bank/clock.tcl flow/tag_bank/cts.tcl \
	constraints/tag_bank.sdc

# tag_bank global route
ORFS_ARGS_tag_bank_global-route = $(TAG_BANK_SETUP_RESERVE)
RESULT_tag_bank_global-route = build/tag_bank/results/5_1_grt.odb
PREVIOUS_tag_bank_global-route = cts
TARGETS_tag_bank_global-route = do-5_1_grt
INPUTS_tag_bank_global-route = flow/tag_bank/config.mk

# tag_bank detailed route
RESULT_tag_bank_detail-route = build/tag_bank/results/5_2_route.odb
PREVIOUS_tag_bank_detail-route = global-route
TARGETS_tag_bank_detail-route = do-5_2_route do-route-check
INPUTS_tag_bank_detail-route = flow/tag_bank/config.mk

# tag_bank filler cells
RESULT_tag_bank_fill = build/tag_bank/results/5_route.odb
PREVIOUS_tag_bank_fill = detail-route
TARGETS_tag_bank_fill = do-5_3_fillcell do-5_route do-5_route.sdc
INPUTS_tag_bank_fill = flow/tag_bank/config.mk

# tag_bank repair on the routed database
# It writes 6_1_fill.odb in place of the stock density fill, which ASAP7 does not use.
RESULT_tag_bank_eco = build/tag_bank/results/6_1_fill.odb
PREVIOUS_tag_bank_eco = fill
TARGETS_tag_bank_eco = do-eco
INPUTS_tag_bank_eco = flow/tag_bank/config.mk flow/tag_bank/eco.tcl flow/common/eco_load.tcl \
	flow/common/extract.tcl flow/common/vt_swap.tcl flow/common/vt_share.tcl \
	flow/common/orfs_targets.mk

# tag_bank final database, extraction, netlist and GDS
RESULT_tag_bank_final = build/tag_bank/results/6_final.gds
PREVIOUS_tag_bank_final = eco
TARGETS_tag_bank_final = do-6_final.sdc do-6_report do-gds
INPUTS_tag_bank_final = flow/tag_bank/config.mk

# tag_bank views for the top
RESULT_tag_bank_abstract = build/tag_bank/abstract/tag_bank.lef
PREVIOUS_tag_bank_abstract = final
ORFS_ARGS_tag_bank_abstract = ABSTRACT_STAGE=6_final
TARGETS_tag_bank_abstract = do-abstract
INPUTS_tag_bank_abstract = constraints/tag_bank.sdc flow/common/abstract.tcl \
	flow/common/orfs_targets.mk

# Threads: detailed routing and fill with 8, every other stage with 4 (as run P6 was made)
THREADS_tag_bank_detail-route = 8
THREADS_tag_bank_fill = 8

$(foreach stage,synth floorplan global-place place cts global-route detail-route fill eco final abstract,\
	$(eval $(call orfs_stage,tag_bank,$(stage))))

# tag_bank reports
.PHONY: tag_bank-report tag_bank-image tag_bank-image-routed
tag_bank-report: tag_bank-place
	$(call orfs,tag_bank) do-report

tag_bank-image: tag_bank-place
	$(call orfs,tag_bank) do-image

tag_bank-image-routed: tag_bank-final
	$(call orfs,tag_bank) do-image IMAGE_STAGE=5_2_route IMAGE_ROUTING=1

.PHONY: clean-tag_bank
clean-tag_bank:
	rm -rf build/tag_bank
