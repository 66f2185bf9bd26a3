# aphidel_hs settings
# As for the partition, the platform's list is replaced on the command line. SLVT is kept out of
# mapping and left to timing repair. The top runs on eight threads, pinned so that runs repeat.
APHIDEL_HS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
ORFS_ARGS_aphidel_hs = DONT_USE_CELLS='$(APHIDEL_HS_DONT_USE)' NUM_CORES=8
THREADS_aphidel_hs = 8

# aphidel_hs synthesis
# The netlist comes from the RTL alone, tag_bank a black box with the ports of its source, so that
# it never waits for the partition. The SRAM view only lets tag_bank's body elaborate. The
# partition's abstract is read from the database on.
RESULT_aphidel_hs_netlist = build/aphidel_hs/results/1_2_yosys.v
TARGETS_aphidel_hs_netlist = do-yosys-canonicalize do-yosys
ORFS_ARGS_aphidel_hs_netlist = DONT_USE_CELLS='$(APHIDEL_HS_DONT_USE) *_ASAP7_75t_SL' \
	ADDITIONAL_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib ADDITIONAL_LEFS=
include flow/aphidel_hs/rtl.mk
INPUTS_aphidel_hs_netlist = $(APHIDEL_HS_RTL:$(CURDIR)/%=%) designs/aphidel_hs.json \
	constraints/aphidel_hs.sdc flow/aphidel_hs/config.mk flow/aphidel_hs/rtl.mk flow/aphidel_hs/black_box.tcl

RESULT_aphidel_hs_synth = build/aphidel_hs/results/1_synth.odb
PREVIOUS_aphidel_hs_synth = netlist
TARGETS_aphidel_hs_synth = do-1_synth
APHIDEL_HS_ABSTRACT = $(addprefix build/tag_bank/abstract/,tag_bank.lef tag_bank_SS.lib tag_bank_FF.lib)
INPUTS_aphidel_hs_synth = $(APHIDEL_HS_ABSTRACT)
build/aphidel_hs/stamps/synth.sha256: $(RESULT_tag_bank_abstract)

# aphidel_hs floorplan
RESULT_aphidel_hs_floorplan = build/aphidel_hs/results/2_floorplan.odb
PREVIOUS_aphidel_hs_floorplan = synth
TARGETS_aphidel_hs_floorplan = do-floorplan
# The SDC that synthesis passes on is an input, so that a change of constraints alone redoes the
# floorplan and placement (run P11 kept P10's placement and its output drivers, sized for 10 fF).
INPUTS_aphidel_hs_floorplan = flow/aphidel_hs/config.mk flow/aphidel_hs/outline.tcl \
	flow/aphidel_hs/strip.tcl flow/aphidel_hs/pins.tcl flow/aphidel_hs/partitions.tcl \
	flow/aphidel_hs/floorplan.tcl flow/aphidel_hs/pdn.tcl flow/aphidel_hs/bumps.tcl \
	flow/common/dont_use.tcl flow/common/scan_swap.tcl build/aphidel_hs/results/1_synth.sdc

# aphidel_hs global placement and scan stitching
RESULT_aphidel_hs_global-place = build/aphidel_hs/results/3_3_place_gp.odb
PREVIOUS_aphidel_hs_global-place = floorplan
TARGETS_aphidel_hs_global-place = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
# Run T8's detailed route met 32,591 violations on M2 and M3 after its first pass. The head's logic
# fills about a quarter of its rows, but global placement packed it to 0.65 around the head's
# middle, where T8's guides filled M2 and M3 to over 80% of their tracks in about a third of the
# area. A placement trial at 0.5 met timing after placement repair (+0.03 ps). At 0.5 (runs T12
# and T13) the detailed router still left most of its violations in one 20 x 20 um square of the
# head, whose cells global placement had packed to 44% of the area with 22.4 pins per um2 (the
# head's cells fill 24% of it). Global placement trials on T12's database, read in 20 um squares:
# at 0.4 the densest held 18.3 pins per um2 (34%), at 0.33 14.6 (29%), with 8% more wire than at
# 0.5 and no square standing out.
ORFS_ARGS_aphidel_hs_global-place = PLACE_DENSITY=0.33
INPUTS_aphidel_hs_global-place = flow/aphidel_hs/config.mk flow/aphidel_hs/global_place.tcl \
	flow/aphidel_hs/scan.tcl

# aphidel_hs repair and detailed placement
RESULT_aphidel_hs_place = build/aphidel_hs/results/3_place.odb
PREVIOUS_aphidel_hs_place = global-place
TARGETS_aphidel_hs_place = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
INPUTS_aphidel_hs_place = flow/aphidel_hs/config.mk flow/aphidel_hs/head.tcl flow/aphidel_hs/place.tcl

# aphidel_hs clock tree
# The port budgets count from the tree's mean arrival, so the stock repair after the tree is skipped
# and cts.tcl reads the SDC again before it repairs.
RESULT_aphidel_hs_cts = build/aphidel_hs/results/4_cts.odb
PREVIOUS_aphidel_hs_cts = place
TARGETS_aphidel_hs_cts = do-4_1_cts do-4_cts
INPUTS_aphidel_hs_cts = flow/aphidel_hs/config.mk flow/aphidel_hs/clock.tcl flow/aphidel_hs/cts.tcl \
	flow/aphidel_hs/gate_delay.tcl flow/aphidel_hs/spine_clock.tcl flow/aphidel_hs/port_clock.tcl \
	flow/aphidel_hs/gate_hold.tcl \
	flow/aphidel_hs/scan_order.tcl constraints/aphidel_hs.sdc

# aphidel_hs global route
# Its database is kept as 5_1_grt_repaired.odb, since the hold stage writes 5_1_grt.odb again.
RESULT_aphidel_hs_global-route = build/aphidel_hs/results/5_1_grt_repaired.odb
PREVIOUS_aphidel_hs_global-route = cts
TARGETS_aphidel_hs_global-route = do-5_1_grt do-keep-grt
ORFS_ARGS_aphidel_hs_global-route = SKIP_INCREMENTAL_REPAIR=1 \
	PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/aphidel_hs/global_route_pre.tcl \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/aphidel_hs/global_route.tcl
INPUTS_aphidel_hs_global-route = flow/aphidel_hs/config.mk flow/aphidel_hs/global_route_pre.tcl \
	flow/aphidel_hs/global_route.tcl flow/aphidel_hs/reroute.tcl

# aphidel_hs hold before detailed routing
# Partition output buffers and slew repair on global routing (partition_outputs.tcl and
# hold_parasitics.tcl), then hold buffers at SS and at FF, each corner
# in a session of its own with the sign-off SDC and global-route parasitics (eco_hold.tcl), with
# margins by class of pin that run T16's sign-off calibrated, in the functional mode and then in
# shift mode, then a buffer beside each partition input that lacks a strong driver and global routing
# once more (hold_route.tcl), so that detailed routing routes the buffers with everything else. On the routed database, incremental
# detailed routing of five buffers in the partition took 20 minutes a pass on four threads and
# came back with 112 violations after its first, so hold is mended ahead of it.
RESULT_aphidel_hs_hold = build/aphidel_hs/results/5_1_grt.odb
PREVIOUS_aphidel_hs_hold = global-route
TARGETS_aphidel_hs_hold = do-hold
ORFS_ARGS_aphidel_hs_hold = ECO_HOLD_MARGIN=5 ECO_HOLD_DB=5_1_hold.odb \
	HOLD_PARASITICS_TCL='$(CURDIR)/flow/aphidel_hs/partition_outputs.tcl $(CURDIR)/flow/aphidel_hs/hold_parasitics.tcl' \
	HOLD_TCL='$(CURDIR)/flow/aphidel_hs/eco_hold.tcl:SLOW $(CURDIR)/flow/aphidel_hs/eco_hold.tcl:FAST \
	$(CURDIR)/flow/aphidel_hs/eco_hold.tcl:SLOW_SHIFT $(CURDIR)/flow/aphidel_hs/eco_hold.tcl:FAST_SHIFT \
	$(CURDIR)/flow/aphidel_hs/hold_route.tcl'
INPUTS_aphidel_hs_hold = flow/aphidel_hs/config.mk flow/aphidel_hs/eco_hold.tcl flow/common/hold_fix.tcl \
	flow/aphidel_hs/hold_parasitics.tcl \
	flow/aphidel_hs/hold_route.tcl flow/aphidel_hs/reroute.tcl flow/aphidel_hs/global_route_pre.tcl \
	flow/aphidel_hs/route_nudge.tcl flow/aphidel_hs/partition_buffers.tcl flow/aphidel_hs/partition_outputs.tcl \
	flow/common/dont_use.tcl \
	flow/common/orfs_sessions.mk \
	constraints/aphidel_hs.sdc constraints/aphidel_hs_func.sdc constraints/aphidel_hs_shift.sdc

# aphidel_hs detailed route and filler cells
RESULT_aphidel_hs_detail-route = build/aphidel_hs/results/5_route.odb
PREVIOUS_aphidel_hs_detail-route = hold
# The top's detailed routing is bounded at three passes (iterations 0 to 2), so that a run reaches
# its GDS within a session. T13's passes took 40, 47 and 30 minutes and left 23,954, 3,922 and 3,243
# violations: the third took away only a sixth, most of what is left sits in one square of the head
# that placement and the entry-clock trees crowd, and more passes would not end in a session. Ten
# threads; the router peaks at 34 GB, so nothing else heavy runs beside it. On the faster machine of
# run T15 the three passes took about an hour and left 868 violations, so the bound is five passes
# (iterations 0 to 4) from run T16: the later passes work only around what is left. A run that
# ends its last pass with violations left fails here (do-route-check).
# T18's five passes left 16,132, 1,886, 883, 19 and 1 violations, an M3 spacing between net25230 and
# VSS at (93.28, 83.72) um, and a sixth pass (run T19) left the same one, so more passes are not the
# fix. A repair of it outside the router's own run starts again from the database, which lacks the
# router's patches, and T18's such repair met more than a thousand violations and stopped on a pin
# without access point.
# T22's five passes left 16,299, 1,812, 844, 21 and 4 violations, the four an M2 end-of-line
# spacing between nets _06441_ and _20671_ inside an AO32x1 at (111.55, 63.83) um in the head's
# dense square, no grid via stack near it, and still falling; the passes had taken an hour with
# nothing beside them. The bound is seven passes (iterations 0 to 6) from run T22.
ORFS_ARGS_aphidel_hs_detail-route = DETAILED_ROUTE_END_ITERATION=6
THREADS_aphidel_hs_detail-route = 10
TARGETS_aphidel_hs_detail-route = do-5_2_route do-route-check do-5_3_fillcell do-5_route do-5_route.sdc
INPUTS_aphidel_hs_detail-route = flow/aphidel_hs/config.mk

# aphidel_hs repair on the routed database
# Setup by Vt swaps at the slow corner (eco.tcl), which move no wire, with a reserve for the kit
# update. The hold sessions on the routed database (eco_hold.tcl at SLOW, FAST, SLOW_SHIFT and
# FAST_SHIFT, margin 2 ps, one corner a session with the extracted parasitics) and eco_route.tcl,
# which legalizes their buffers with every other cell locked and routes the touched nets again, are
# left out of the list: their detailed route starts with a pass over the whole die, which in a trial
# on T16's database (467 buffers, 840 nets) had done a fifth of that pass after 10 minutes on four
# threads at 33 GB. With no cell added, eco_route.tcl keeps the routing as it stands.
RESULT_aphidel_hs_eco = build/aphidel_hs/results/6_1_fill.odb
PREVIOUS_aphidel_hs_eco = detail-route
TARGETS_aphidel_hs_eco = do-eco
# Before the swaps, the hold room of every driver at FF in both modes is read (eco_hold_room.tcl), and
# a driver within ECO_SWAP_HOLD_FLOOR of a hold miss keeps its flavour. After them, drivers on paths
# under ECO_HOLD_MARGIN of hold slack at FF take a slower flavour where they keep
# ECO_HOLD_SWAP_SETUP_ROOM of setup slack at SS (eco_hold_swap.tcl), and a SLOW session reports setup
# after those swaps.
ORFS_ARGS_aphidel_hs_eco = ECO_HOLD_MARGIN=2 ECO_SETUP_RESERVE=15 ECO_SWAP_HOLD_FLOOR=10 \
	ECO_HOLD_SWAP_SETUP_ROOM=25 \
	ECO_TCL='$(CURDIR)/flow/aphidel_hs/eco_hold_room.tcl:FAST $(CURDIR)/flow/aphidel_hs/eco_hold_room.tcl:FAST_SHIFT \
	$(CURDIR)/flow/aphidel_hs/eco.tcl $(CURDIR)/flow/aphidel_hs/eco_hold_swap.tcl:FAST \
	$(CURDIR)/flow/aphidel_hs/eco_hold_swap.tcl:FAST_SHIFT $(CURDIR)/flow/aphidel_hs/eco_hold_swap.tcl:SLOW \
	$(CURDIR)/flow/aphidel_hs/eco_route.tcl'
THREADS_aphidel_hs_eco = 10
INPUTS_aphidel_hs_eco = flow/aphidel_hs/config.mk flow/aphidel_hs/eco.tcl flow/aphidel_hs/eco_hold.tcl \
	flow/aphidel_hs/eco_hold_room.tcl flow/aphidel_hs/eco_hold_swap.tcl \
	flow/aphidel_hs/eco_route.tcl flow/common/extract.tcl flow/common/vt_swap.tcl \
	flow/common/vt_share.tcl flow/common/hold_fix.tcl flow/common/orfs_targets.mk \
	constraints/aphidel_hs_func.sdc constraints/aphidel_hs_shift.sdc

# aphidel_hs final database, extraction, netlist and GDS
RESULT_aphidel_hs_final = build/aphidel_hs/results/6_final.gds
PREVIOUS_aphidel_hs_final = eco
TARGETS_aphidel_hs_final = do-6_final.sdc do-6_report do-gds
# The GDS merge takes each partition's layout from the partition's own GDS.
ORFS_ARGS_aphidel_hs_final = ADDITIONAL_GDS=$(CURDIR)/build/tag_bank/results/6_final.gds
INPUTS_aphidel_hs_final = flow/aphidel_hs/config.mk flow/aphidel_hs/final.tcl build/tag_bank/results/6_final.gds

$(foreach stage,netlist synth floorplan global-place place cts global-route hold detail-route eco final,\
	$(eval $(call orfs_stage,aphidel_hs,$(stage))))

# aphidel_hs reports
.PHONY: aphidel_hs-session aphidel_hs-report aphidel_hs-image aphidel_hs-image-routed aphidel_hs-image-final clean-aphidel_hs
aphidel_hs-report: aphidel_hs-place
	$(call orfs,aphidel_hs) run RUN_SCRIPT=$(CURDIR)/flow/aphidel_hs/report.tcl RUN_LOG_NAME_STEM=report

aphidel_hs-image: aphidel_hs-place
	$(call orfs,aphidel_hs) run RUN_SCRIPT=$(CURDIR)/flow/aphidel_hs/image.tcl RUN_LOG_NAME_STEM=image
	QT_QPA_PLATFORM=offscreen klayout -z -rd tsv=build/aphidel_hs/objects/3_place.tsv \
		-rd png=build/aphidel_hs/aphidel_hs_placed.png -r flow/aphidel_hs/image.py

# The final top with the detailed router's violation markers
aphidel_hs-image-final: aphidel_hs-final
	$(call orfs,aphidel_hs) run RUN_SCRIPT=$(CURDIR)/flow/aphidel_hs/image.tcl RUN_LOG_NAME_STEM=image_final \
		IMAGE_DB=6_final IMAGE_DRC=$(CURDIR)/build/aphidel_hs/reports/5_route_drc.rpt
	QT_QPA_PLATFORM=offscreen klayout -z -rd tsv=build/aphidel_hs/objects/6_final.tsv \
		-rd png=build/aphidel_hs/aphidel_hs_final.png -r flow/aphidel_hs/image.py

aphidel_hs-image-routed: aphidel_hs-final
	$(call orfs,aphidel_hs) do-image IMAGE_STAGE=6_final IMAGE_ROUTING=1

# A session of one's own on the top's databases, to read them: make aphidel_hs-session SESSION=script.tcl
aphidel_hs-session:
	$(call orfs,aphidel_hs) run RUN_SCRIPT=$(abspath $(SESSION)) RUN_LOG_NAME_STEM=session_$(basename $(notdir $(SESSION)))

clean-aphidel_hs:
	rm -rf build/aphidel_hs
