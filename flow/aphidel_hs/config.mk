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
export SYNTH_HDL_FRONTEND = slang
include $(LEVEL_DIR)/rtl.mk
export VERILOG_FILES = $(APHIDEL_HS_RTL)
export SYNTH_BLACKBOXES = tag_bank
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/black_box.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/aphidel_hs.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Adders are left to ABC. Mapped onto the kit's full and half adders they ripple, and the table's
# occupancy count and the credit and pointer counters missed the cycle by 200 to 340 ps after
# placement. Without the map the top has 270 cells fewer.
export ADDER_MAP_FILE =

# Floorplan
# The outline follows from the partition's LEF (outline.tcl). Mapping leaves a buffer on about one
# net in ten, which the floorplan removes, so that the cell count is the logic's.
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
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
# The top's cells fill about a quarter of the head's rows. A target density of 0.65 keeps them
# close to their pins and the spine root instead of spreading them over the whole head.
# Routability-driven placement is off: it spreads the demand of every net from the head to a
# partition over the partition's blocked layers, and reads most of the die as overflowing.
# The ports are buffered after global placement (global_place.tcl), where the buffers can join the
# head's group. Buffers that timing-driven placement would keep join no group either, so it keeps
# none (GPL_KEEP_OVERFLOW).
export PLACE_DENSITY = 0.65
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/head.tcl

# The detailed placement improver ignores the head's fence: it pulled the result register's flops
# onto the spine, and the region check then fails (DPL-0008).
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place.tcl

# Timing repair
# The hold margin is smaller than the partition's. Most hold misses after the tree are scan SI pins
# within 15 ps, and a 15 ps margin on 13,000 of them costs thousands of buffers that routing, which
# only adds delay to the short paths, does not need.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# Hold before detailed routing
# The hold stage's sessions (rules.mk) read the global-route parasitics that this session writes.
export HOLD_PARASITICS_TCL = $(LEVEL_DIR)/hold_parasitics.tcl

# Clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export APHIDEL_HS_SDC = $(PROJECT_DIR)/constraints/aphidel_hs.sdc

# Final report
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final.tcl
