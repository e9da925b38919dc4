# design
export DESIGN_NAME = imola_cqs
export DESIGN_NICKNAME = imola_cqs
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 1.4
export FLOORPLAN_MARGIN = 2.16
# The core that 52% gave the 850 MHz netlist (release 1.0) holds for both
# grades, since the chip floorplan takes either. The 1 GHz netlist alone
# would widen the die by 0.27 um.
export FLOORPLAN_CORE_SIZE = 214.812 152.28
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TILE_CHANNEL = 14
export BUFFER_CLEARANCE = 6
export MACRO_PLACE_HALO = 2 2

export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export TAP_ROW_MIN_WIDTH = 5
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_straps.tcl
export PDN_BUMP_PITCH = 40
export PDN_VDD_OFFSET = 10
export PDN_M6_PAIRS = 6
export PDN_M6_WIDTH = 0.288
export PDN_M7_PAIRS = 7
export PDN_M7_WIDTH = 0.544

# place
# spare groups for metal-only fixes, placed and fixed before global
# placement, one to each grid cell of at most SPARE_GROUP_PITCH um that holds
# row space (make check-floorplan holds the count and the reach)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_GROUP_PITCH = 21
export SPARE_GROUPS = 68
export SPARE_MAX_DISTANCE = 15
export SPARE_CELLS = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
                     NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R \
                     AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R XOR2x2_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R L

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = core_clk 15 ahb_hclk 1
export SCAN_MAX_LENGTH = 600
export SCAN_SYNC_FIRST_STAGE = *_sync.sample*
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_R A Y

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# one list of pin positions for both speed grades (make pin-positions)
export PIN_POSITIONS = $(FLOW_DIR)/pin_positions.txt

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# cts
export PRE_CTS_TCL = $(FLOW_DIR)/cts_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CTS_TRUNK_RULE = M5 0.12 0.096 M6 0.16 0.096
export CTS_TRUNK_LAYERS = M5-M6
export CTS_TAP_OFFSET = 30
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MACRO_CLOCK_PIN = clk
export CTS_MACRO_CELL = BUFx4_ASAP7_75t_L
export CTS_TAP_DELAY_CELL = BUFx4_ASAP7_75t_L
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export PORT_BUFFERS_AT_PIN = tick_1us
# Repair works to 50 ps of setup slack on the flow's own estimate. At 0 the
# sign-off margin was left to the placement (+104 ps, then +45 ps after a grid
# change moved it).
export SETUP_SLACK_MARGIN = 50

# The platform bars the kit's hold cells with every xp cell, and hold repair
# alone takes HB1xp67 and HB4xp67 back (flow/hold_repair.tcl), since an HB1
# gives more delay than a BUFx2 in less area and synthesis and setup repair
# have no use for them.
export HOLD_CELLS = HB1xp67 HB4xp67
export HOLD_HB4_SHORTFALL = 20
export HOLD_GROUP_BIN = 10
export HOLD_SETUP_RESERVE = HB4xp67 150 HB1xp67 60 BUFx2 40

# Hold margins by class of endpoint, from the gap between the global-route
# estimate and sign-off's hold at FF on the release 1.1 layouts (the 90th
# percentile over ends within 30 ps): at 850 MHz 14.4 ps at SRAM inputs,
# 8.4 ps at port input registers and 2.4 ps on scan and other paths.
export HOLD_SLACK_MARGIN = 3
export HOLD_MACRO_MARGIN = 15
export HOLD_PORT_MARGIN = 12

# At 1 GHz the gap is 7.5 ps at SRAM inputs, 0.8 ps at port input registers
# and 3.3 ps on scan paths. Its macro clock pins take BUFx10 leaf buffers:
# the bank macros were clocked 35.6 ps from the scheduler flops (SS) with
# BUFx4, where the plan allows 30, and on the layout with spare cells 34.4 ps
# with BUFx6f, 36.5 ps with BUFx8 and 33.9 ps with BUFx12f, against 22.9 ps
# with BUFx10. The figure turns on how the tree groups its sinks, not on
# drive alone, so it is no margin.
ifeq ($(LEVEL),imola_cqs_1ghz)
export HOLD_SLACK_MARGIN = 4
export HOLD_MACRO_MARGIN = 10
export HOLD_PORT_MARGIN = 5
export CTS_MACRO_CELL = BUFx10_ASAP7_75t_L
endif

# route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_fill.tcl
# the last hold misses are mended on the extracted wires (flow/hold_eco.tcl),
# to margins from the gap between the flow's extraction and sign-off's hold
# at FF (make hold-gap GAP_STAGE=final), the largest over ends within 10 ps
# of failing on the layouts of 413af68: at 850 MHz 6.3 ps on scan paths,
# 5.6 ps at port input registers and 8.8 ps at SRAM inputs, at 1 GHz 6.9,
# 4.0 and 4.7 ps
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hold_eco.tcl
export HOLD_ROUTED_MARGIN = 7
export HOLD_ROUTED_MACRO_MARGIN = 9
ifeq ($(LEVEL),imola_cqs_1ghz)
export HOLD_ROUTED_MACRO_MARGIN = 5
endif
export HOLD_ROUTED_CLEARANCE = 4
export HOLD_ROUTED_ROUNDS = 2

# final
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
