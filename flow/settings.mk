# PLATFORM
export PLATFORM     = asap7
export ASAP7_USE_VT = LVT RVT SLVT

# Fakeram Liberty is typical-only, so the same view serves both corners.
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
           $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# TIMING CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)

# SYNTHESIS
export CORNER              = WC
export SYNTH_SCRIPT        = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_ARGS          = -noabc
export ADDER_MAP_FILE      =
export SYNTH_HIERARCHICAL  = 0
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_MEMORY_MAX_BITS = 4096
export CLOCK_GATE_MIN_FLOPS  = 8

# FLOORPLAN
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/die.tcl
export FOOTPRINT_TCL      = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_insert.tcl
export PDN_TCL            = $(PROJECT_ROOT)/flow/power_grid.tcl
export REMOVE_ABC_BUFFERS = 0

# PLACEMENT
# buffer_ports takes the weakest buffer in the library, which with the delay cells allowed is
# HB3xp67. Every port of both levels then had a delay cell of 90 to 115 ps behind it, two of them
# on the tile's round trip through the switch (release-2), so the port buffer is named.
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/place_post.tcl
export CLOCK_GATE_CELL        = ICGx8DC_ASAP7_75t_SL
export GATE_SINKS             = 24
export GATE_SINKS_MAX         = 30
export GATE_MOVE_MIN          = 20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/clock_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Strong SLVT buffers keep insertion within 350 ps and clock-pin slew under 60 ps at typical.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CLOCK_WIRE_LAYER       = M5
export HOLD_SLACK_MARGIN      = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl

# ECO
# Threshold swaps on the routed database, before fill (flow/eco.tcl).
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/eco.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_rc.tcl
