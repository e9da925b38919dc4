# design
export DESIGN_NAME = cqs_pair
export DESIGN_NICKNAME = cqs_pair
export PLATFORM = asap7
export CHIP_DIR := $(abspath $(dir $(DESIGN_CONFIG)))

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export COPY_LEF = $(CHIP_LEF)
export COPY_SS_LIB = $(CHIP_VIEWS)/imola_cqs_SS.lib
export COPY_FF_LIB = $(CHIP_VIEWS)/imola_cqs_FF.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(COPY_SS_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(COPY_FF_LIB)
export ADDITIONAL_LIBS = $(COPY_SS_LIB)
export ADDITIONAL_LEFS = $(COPY_LEF)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# floorplan
# Two copies of 219.132 x 156.6 um side by side, with 24.3 um channels at the
# die edges and 48 um between the copies for the descriptor and credit
# registers of both.
export DIE_AREA = 0 0 535.0 205.2
export CORE_AREA = 2.16 2.16 532.84 203.04
export COPY_CHANNEL = 24.3
export COPY_GAP = 48.0
export MACRO_PLACEMENT_TCL = $(CHIP_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(CHIP_DIR)/pins.tcl
export PDN_TCL = $(CHIP_DIR)/pdn.tcl
export POST_PDN_TCL = $(CHIP_DIR)/copy_supply.tcl

# place
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# cts
# the hold margin of the 1 GHz grade
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 20
