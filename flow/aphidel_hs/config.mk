# aphidel_hs top level on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = aphidel_hs
export PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))../..)
export LEVEL_DIR = $(PROJECT_DIR)/flow/aphidel_hs

# Libraries
# The partitions come in as their abstract, one Liberty view a corner.
export ASAP7_USE_VT = LVT RVT SLVT
TAG_BANK_ABSTRACT ?= $(PROJECT_DIR)/build/tag_bank/abstract
export ADDITIONAL_LEFS = $(TAG_BANK_ABSTRACT)/tag_bank.lef
export ADDITIONAL_LIBS = $(TAG_BANK_ABSTRACT)/tag_bank_SS.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TAG_BANK_ABSTRACT)/tag_bank_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TAG_BANK_ABSTRACT)/tag_bank_FF.lib

# Synthesis
# tag_bank is a black box here, so its own sources stay out.
export SYNTH_HDL_FRONTEND = slang
include $(LEVEL_DIR)/rtl.mk
export VERILOG_FILES = $(APHIDEL_HS_RTL)
export SYNTH_BLACKBOXES = tag_bank
export SDC_FILE = $(PROJECT_DIR)/constraints/aphidel_hs.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The strip is 920 x 184 um: the head of 108 um, four partition columns of 200 um with 4 um
# gaps, and two partition rows of 86 um around a 12 um spine. The core keeps four rows clear
# of the south and north edges for the pins of the two 256-bit buses. Mapping leaves a buffer on
# about one net in ten, which the floorplan removes, so that the cell count is the logic's.
export DIE_AREA = 0 0 920 184
export CORE_AREA = 0 1.08 920 182.92
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The top's cells fill about half of the head's rows, so the target density sits above that.
# Routability-driven placement is off: it spreads the demand of every net from the head to a
# partition over the partition's blocked layers, and reads most of the die as overflowing.
export PLACE_DENSITY = 0.65
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/head.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place.tcl

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
