# tag_bank partition on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = tag_bank
export PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))../..)
export LEVEL_DIR = $(PROJECT_DIR)/flow/tag_bank

# Libraries
# LVT and RVT for mapping, SLVT for repair on the critical paths only (at most a quarter of the
# cells). The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# The platform's default corner is the fast one. Mapping runs at the slow corner, and every
# later stage repairs setup at the slow corner and hold at the fast one.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
include $(LEVEL_DIR)/rtl.mk
export VERILOG_FILES = $(TAG_BANK_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/tag_bank.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The core is sized for a starting utilization of 52%: 2,091 um2 of cells after the scan swap and
# 5,618 um2 of SRAMs need 14,825 um2. The height stays at 86 um, which holds the SRAM row and the
# flop band above it, so the core is 3,280 sites (177.12 um) wide, with 20 sites clear at each side.
export DIE_AREA = 0 0 179.28 86
export CORE_AREA = 1.08 1.08 178.2 84.78
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/dont_use.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.35
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
export SCAN_CHAINS = 4

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# Clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TAG_BANK_SDC = $(PROJECT_DIR)/constraints/tag_bank.sdc

# Repair on the routed database
export ECO_TCL = $(LEVEL_DIR)/eco.tcl
