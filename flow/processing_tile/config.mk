export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/settings.mk

# DESIGN
export DESIGN_NAME     = processing_tile
export DESIGN_NICKNAME = processing_tile
DESIGN_JSON           ?= $(PROJECT_ROOT)/designs/processing_tile.json
export VERILOG_FILES   = $(shell python3 $(PROJECT_ROOT)/flow/design_files.py $(DESIGN_JSON) $(PROJECT_ROOT))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/processing_tile.sdc
export STOWAGE_SDC     = $(SDC_FILE)

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 889

# FLOORPLAN
export TARGET_UTILIZATION = 55
export TARGET_ASPECT      = 0.6
export KEEPOUT_SIZE       = 0
export SCAN_CHAINS        = 4
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export SUPPLY_PIN_LAYER   = M6
export PIN_LAYERS_ACROSS = M4 M6
export PIN_LAYERS_ALONG  = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
