# dhf layout configuration (ASAP7)

export PLATFORM    = asap7
export DESIGN_NAME = dhf
export DESIGN_NICKNAME = dhf

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/synth/dhf.v
export SDC_FILE            = $(ROOT_DIR)/constraints/dhf_func.sdc
# The constraints leave scan_en timed under this, so that shift paths get hold repair.
export SCAN_ENABLE_FREE    = 1
export SHIFT_SDC_FILE      = $(ROOT_DIR)/constraints/dhf_shift.sdc
export SHIFT_MODE_TCL      = $(FLOW_DIR)/shift_mode.tcl

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

RAM_DIR = $(PLATFORM_DIR)
export ADDITIONAL_LEFS = $(RAM_DIR)/lef/fakeram7_64x256.lef \
                         $(RAM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(RAM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(RAM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Outline frozen at RTL freeze, as the specification derives it (section Outline): the cells and macros of the
# frozen netlist over 56% at 1.4:1, in whole sites and rows.
export DIE_AREA          = 0 0 314.874 224.91
export CORE_AREA         = 2.808 2.16 312.066 222.75
export FOOTPRINT_TCL     = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE    = $(FLOW_DIR)/dhf.pins
export SOUTH_PIN_LAYER   = M5
export WEST_PIN_LAYER    = M4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MIN_ROW_BESIDE_MACRO = 14

# Taps and power grid
export TAPCELL_TCL  = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl

# Layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# Placement
# At 0.65 the merge region and the west canyon packed until global routing overflowed on 35 edges; at 0.55 on 22,
# with setup still met at global route.
export PLACE_DENSITY        = 0.55
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placer's routing estimate put its hottest 1% of bins at 0.95 of the target, so it inflated no cell, and those
# bins (the merge's select logic by the south edge, the SRAM pin edges) are where global routing overflowed. A target
# of 0.9 put them over it (14 edges of overflow in place of 22). Once the SRAM grid left the pin edges and the select
# logic was padded, the hottest 1% still ended at 1.06 of 0.9, and at 0.85 global routing ends one edge over.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# The merge's slot select and the logic on the level-0 SRAM pins keep a free site on each side in every
# legalization, the tree's and the repairs' included.
export SELECT_PADDING_TCL   = $(FLOW_DIR)/select_padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(SELECT_PADDING_TCL)
export PRE_DETAIL_PLACE_TCL = $(SELECT_PADDING_TCL)

# Clock tree. The scan chains are stitched behind it, along its leaves.
export PRE_CTS_TCL  = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS  = 16
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L

# Timing repair, in ps
# Sign-off counts an input's budget from a register of its own choosing at the mean clock arrival, some 5 ps from the
# one that the flow's timer picks, and routing takes a few ps more: at 5 ps a camera input missed hold at FF by
# 0.7 ps in sign-off. At 10 ps the flow inserted 5,566 hold cells in place of 5,378.
export HOLD_SLACK_MARGIN = 10
# On the routed block, with extracted wires and the budgets' reference registers picked again, the flow reads hold
# more pessimistically than sign-off (worst -3.7 ps against sign-off's -1.3 ps on the layout of commit 97ea2e5), so
# the repair there keeps 5 ps.
export ROUTE_HOLD_MARGIN = 5

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill and final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
