export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/settings.mk

# DESIGN
export DESIGN_NAME     = stowage_dfe
export DESIGN_NICKNAME = stowage_dfe
DESIGN_JSON           ?= $(PROJECT_ROOT)/design.json
export VERILOG_FILES   = $(shell python3 $(PROJECT_ROOT)/flow/design_files.py $(DESIGN_JSON) $(PROJECT_ROOT))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/stowage_dfe.sdc
export STOWAGE_SDC     = $(SDC_FILE)

# HARDENED TILE
# Synthesis sees the tile as a black box from its RTL ports, so only the later stages read its views.
TILE_VIEWS           ?= $(PROJECT_ROOT)/build/flow/processing_tile/views
export SYNTH_BLACKBOXES = processing_tile
export ADDITIONAL_LEFS  = $(RAM_LEFS) $(TILE_VIEWS)/processing_tile.lef
export ADDITIONAL_LIBS  = $(RAM_LIBS)
export MACRO_SLOW_LIBS  = $(RAM_LIBS) $(TILE_VIEWS)/processing_tile_slow.lib
export MACRO_FAST_LIBS  = $(RAM_LIBS) $(TILE_VIEWS)/processing_tile_fast.lib
export ADDITIONAL_GDS   = $(TILE_VIEWS)/processing_tile.gds

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 889

# FLOORPLAN
export TARGET_UTILIZATION  = 53
export TARGET_ASPECT       = 2.0
export KEEPOUT_SIZE        = 35
export SCAN_CHAINS         = 16
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export SUPPLY_PIN_LAYER    = M9
export PIN_LAYERS_ACROSS   = M4 M6
export PIN_LAYERS_ALONG    = M5
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# PLACEMENT
export PLACE_DENSITY = 0.60
