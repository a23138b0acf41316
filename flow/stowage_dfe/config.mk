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
# Clock nets route on M6 and M7, which have two thirds of the resistance of M4 and M5, because
# clk_core crosses the 472 um die.
export MIN_CLK_ROUTING_LAYER = M6

# PLACEMENT
# Repair leaves 20% of the slew and capacitance limits free, because long top nets gain length
# in detailed routing, and route-top-2 ended with 94 pins over the 320 ps slew limit at SS.
export PLACE_DENSITY = 0.60
export SLEW_MARGIN   = 20
export CAP_MARGIN    = 20
# A delay-line gate reaches three SRAMs 130 um apart, so the top's gates are also cloned until
# each clone's sinks lie within 30 um.
export GATE_SPREAD_MAX = 30

# CLOCK TREE
# The top's trees cross the die with the two strongest SLVT buffers, 100 um apart. Leaves of
# 30 sinks within 60 um gave the shortest clk_core tree in the trials on the placed top, but one
# spread over 86 um and left nine registers over the 60 ps clock slew limit at TT (route-top-3),
# so leaves take 20 sinks within 40 um.
export CTS_BUF_LIST         = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUF         = BUFx16f_ASAP7_75t_SL
export CTS_BUF_DISTANCE     = 100
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40
export CLOCK_WIRE_LAYER     = M6
# clk_core enters through one buffer at its port and feeds a trunk of its own to the four tile
# clock pins (flow/clock_entry.tcl, flow/clock_trunk.tcl). The register trees start behind delay
# stages beside the entry, so that the top's registers arrive level with the tiles' own, and a
# leaf that the tree hung far from its branch is moved to a near one (flow/clock_leaves.tcl).
# With two stages the top's sinks spanned 230.2 to 297.0 ps at SS and the tiles' 274.5 to
# 336.1 ps (release-2). With three the top spanned 244.6 to 315.4 ps and the tiles 278.4 to
# 329.4 ps, 84.8 ps of skew between the top's earliest sinks and the latest tile (release-3). A
# fourth stage adds about 18.5 ps more, so that the top's sinks lie within the tiles' span.
export PRE_CTS_TCL             = $(PROJECT_ROOT)/flow/clock_entry.tcl
export POST_CTS_TCL            = $(PROJECT_ROOT)/flow/clock_trunk.tcl
export CLOCK_ENTRY_BUFFER      = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_OFFSET      = 8
export CLOCK_TRUNK_DELAY_STAGES = 2
export CLOCK_TREE_DELAY_STAGES = 4
export LEAF_LATE_MARGIN        = 20
export GATED_LEAF_LATE_MARGIN  = 10
export LEAF_DONOR_REACH        = 50
export LEAF_SINK_REACH         = 30
# SRAM clock pins of the skew schedule are brought within SCHEDULE_TOLERANCE of their plan
# against a flat mean, which counts each tile as 6,627 sinks 150 ps behind its clock pin. Arrivals
# read at the tree are taken earlier by what the route took off them in sram-tree-1 (sign-off's
# parasitics against placement estimates): 18 ps at the tile pins on the spaced trunk, 12 ps on
# the top's own sinks and 22 ps at the SRAM pins on their own tree. That run's SRAM pins spread
# over 11.2 ps routed. The SRAM tree's chain has at most SRAM_CHAIN_MAX stages, and its middle
# buffer is trimmed to one of SRAM_TRIM_BUFFERS. A BUFx4f adds about 26 ps (route-top-5), so the
# tolerance is half of it: a pin is buffered only where the buffer leaves it nearer its plan.
export CLOCK_SCHEDULE_BUFFER   = BUFx4f_ASAP7_75t_SL
export SCHEDULE_TOLERANCE      = 13
export TRUNK_ROUTE_BIAS        = 18
export TOP_CLOCK_ROUTE_BIAS    = 12
export SRAM_TREE_ROUTE_BIAS    = 22
export SRAM_CHAIN_MAX          = 16
export SRAM_TRIM_BUFFERS       = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                                 BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export TILE_CLOCK_SINKS        = 6627
export TILE_CLOCK_MEAN         = 150

# ECO
# After the threshold swaps for slew and setup, the top swaps cells on every path under
# ECO_SETUP_TARGET to SLVT and swaps thresholds for hold (flow/eco_hold.tcl), then routes
# again the nets of router V1 cuts under the deck's corner rule (flow/eco_route.tcl).
export PRE_FILLCELL_TCL     = $(PROJECT_ROOT)/flow/eco_hold.tcl
export ECO_HOLD_TARGET      = 8
export ECO_HOLD_SETUP_FLOOR = 25
export ECO_HOLD_INPUT_FLOOR = 10
export ECO_SETUP_TARGET     = 10
