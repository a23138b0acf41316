SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
PROJECT_ROOT := $(CURDIR)
PYTHON       ?= python3

.PHONY: all
all: handoff

# ==============================================================================
# FLOW
# ==============================================================================
# Each level runs the ORFS stages one at a time. A stage reruns when its inputs change in
# content, which flow/stamp.sh records per stage, or when the stage before it was rebuilt.

FLOW_BUILD := build/flow
NUM_CORES  := 8
# The weak xp cells are barred, apart from the HB delay cells, which hold repair needs.
DONT_USE   := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
              AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* \
              SDF* ICG* DFFHQx4_ASAP7*
TILE_VIEWS := $(FLOW_BUILD)/processing_tile/views
TILE_ABSTRACT_STAGE ?= 6_final

# The stages of one call run in order, also under make -j.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(FLOW_BUILD)/$(1) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  TILE_VIEWS=$(PROJECT_ROOT)/$(TILE_VIEWS) \
  DESIGN_JSON=$(PROJECT_ROOT)/$(JSON_$(1)) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
stamps  = $(FLOW_BUILD)/$(1)/stamps
design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) flow/design_files.py $(1) .),$(1))

TILE_JSON ?= designs/processing_tile.json
TOP_JSON  ?= design.json
JSON_processing_tile = $(TILE_JSON)
JSON_stowage_dfe     = $(TOP_JSON)

STAGE_SYNTH     = flow/settings.mk:PLATFORM flow/settings.mk:SYNTHESIS flow/synth.tcl \
                  flow/$(1)/config.mk:DESIGN flow/$(1)/config.mk:SYNTHESIS
STAGE_FLOORPLAN = flow/settings.mk:TIMING\ CORNERS flow/settings.mk:FLOORPLAN flow/$(1)/config.mk:FLOORPLAN \
                  constraints/$(1).sdc flow/die.tcl flow/floorplan.tcl flow/scan_insert.tcl flow/power_grid.tcl \
                  $(MACRO_SCRIPTS_$(1))
MACRO_SCRIPTS_stowage_dfe = flow/regions.tcl flow/macros.tcl flow/power_mesh.tcl
STAGE_PLACE     = flow/settings.mk:PLACEMENT flow/$(1)/config.mk:PLACEMENT flow/place_post.tcl flow/clock_gates.tcl \
                  flow/scan_stitch.tcl
STAGE_CTS       = flow/settings.mk:CLOCK\ TREE flow/$(1)/config.mk:CLOCK\ TREE flow/clock_pre.tcl flow/clock_post.tcl \
                  $(CTS_SCRIPTS_$(1))
CTS_SCRIPTS_stowage_dfe = flow/clock_entry.tcl flow/clock_trunk.tcl flow/clock_schedule.tcl flow/clock_leaves.tcl \
                          constraints/skew_schedule.tsv
STAGE_ROUTE     = flow/settings.mk:ROUTING flow/global_route.tcl
STAGE_ECO       = flow/settings.mk:ECO flow/eco.tcl flow/eco_extract.tcl $(ECO_SCRIPTS_$(1))
ECO_SCRIPTS_stowage_dfe = flow/stowage_dfe/config.mk:ECO flow/eco_hold.tcl flow/eco_route.tcl
STAGE_FINISH    = flow/settings.mk:FINISH flow/final_rc.tcl

define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-gpl $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds
$(1)-synth:     $(call results,$(1))/1_2_yosys.v
$(1)-floorplan: $(call results,$(1))/2_floorplan.odb
$(1)-gpl:       $(call results,$(1))/3_3_place_gp.odb
$(1)-place:     $(call results,$(1))/3_place.odb
$(1)-cts:       $(call results,$(1))/4_cts.odb
$(1)-grt:       $(call results,$(1))/5_1_grt.odb
$(1)-route:     $(call results,$(1))/5_route.odb
$(1)-final:     $(call results,$(1))/6_final.odb
$(1)-gds:       $(call results,$(1))/6_final.gds

$(call stamps,$(1))/%.stamp: FORCE
	@flow/stamp.sh $$@ $$(STAMP_INPUTS)

$(call stamps,$(1))/synth.stamp:     STAMP_INPUTS = $(call STAGE_SYNTH,$(1)) $(2)
$(call stamps,$(1))/floorplan.stamp: STAMP_INPUTS = $(call STAGE_FLOORPLAN,$(1)) $(3)
$(call stamps,$(1))/floorplan.stamp: | $(3)
$(call stamps,$(1))/place.stamp:     STAMP_INPUTS = $(call STAGE_PLACE,$(1))
$(call stamps,$(1))/cts.stamp:       STAMP_INPUTS = $(call STAGE_CTS,$(1))
$(call stamps,$(1))/route.stamp:     STAMP_INPUTS = $(call STAGE_ROUTE,$(1))
$(call stamps,$(1))/eco.stamp:       STAMP_INPUTS = $(call STAGE_ECO,$(1))
$(call stamps,$(1))/finish.stamp:    STAMP_INPUTS = $(call STAGE_FINISH,$(1))

$(call results,$(1))/1_2_yosys.v: $(call stamps,$(1))/synth.stamp
	$(call orfs,$(1)) do-yosys-canonicalize do-yosys

$(call results,$(1))/2_floorplan.odb: $(call results,$(1))/1_2_yosys.v $(call stamps,$(1))/floorplan.stamp $(3)
	cp constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth do-floorplan

$(call results,$(1))/3_3_place_gp.odb: $(call results,$(1))/2_floorplan.odb $(call stamps,$(1))/place.stamp
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(call results,$(1))/3_place.odb: $(call results,$(1))/3_3_place_gp.odb
	$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb $(call stamps,$(1))/cts.stamp
	$(call orfs,$(1)) do-cts

$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb $(call stamps,$(1))/route.stamp
	$(call orfs,$(1)) do-5_1_grt

$(call results,$(1))/5_2_route.odb: $(call results,$(1))/5_1_grt.odb
	$(call orfs,$(1)) do-5_2_route

# The ECO runs in the fill step, on the detailed route (flow/eco.tcl).
$(call results,$(1))/5_route.odb: $(call results,$(1))/5_2_route.odb $(call stamps,$(1))/eco.stamp
	$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

$(call results,$(1))/6_final.odb: $(call results,$(1))/5_route.odb $(call stamps,$(1))/finish.stamp
	$(call orfs,$(1)) do-finish

$(call results,$(1))/6_final.gds: $(call results,$(1))/6_final.odb
	$(call orfs,$(1)) do-gds
endef

# Synthesis reads only the file list of a level's JSON, so its stamp takes the files' content and
# their order, and a change to the bench's runs in the same JSON rebuilds nothing.
synth_inputs = $(call design_files,$(1)) -- $(call design_files,$(1))
$(eval $(call level_rules,processing_tile,$(call synth_inputs,$(TILE_JSON))))
$(eval $(call level_rules,stowage_dfe,$(call synth_inputs,$(TOP_JSON)),\
  $(TILE_VIEWS)/processing_tile.lef $(TILE_VIEWS)/processing_tile_slow.lib $(TILE_VIEWS)/processing_tile_fast.lib))

# Tile views for the top, written by flow/abstract.tcl in one session per corner, because with
# several corners loaded the fast view gets the slow clock-to-output. Sign-off also reads a
# typical view, which the flow itself never loads.
TILE_RESULTS := $(call results,processing_tile)
# The slow view is taken at the largest transitions that the top gave at a tile pin in release-2,
# 69 ps on the clock and 170 ps on an input.
abstract = $(call orfs,processing_tile) ABSTRACT_SOURCE=$(TILE_ABSTRACT_STAGE) CORNERS=$(1) \
  ABSTRACT_CLOCK_SLEW=70 ABSTRACT_INPUT_SLEW=170 \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) run
$(TILE_VIEWS)/processing_tile.lef $(TILE_VIEWS)/processing_tile_slow.lib $(TILE_VIEWS)/processing_tile_fast.lib \
$(TILE_VIEWS)/processing_tile_typical.lib &: $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb flow/abstract.tcl \
  $(if $(filter 6_final,$(TILE_ABSTRACT_STAGE)),$(TILE_RESULTS)/6_final.gds)
	mkdir -p $(TILE_VIEWS)
	$(call abstract,slow)
	$(call abstract,fast)
	$(call abstract,typical) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(RAM_LIBS)'
	cp $(TILE_RESULTS)/processing_tile.lef $(TILE_RESULTS)/processing_tile_slow.lib \
	  $(TILE_RESULTS)/processing_tile_fast.lib $(TILE_RESULTS)/processing_tile_typical.lib $(TILE_VIEWS)/
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE_VIEWS)/processing_tile_scan_chains.txt
	$(if $(filter 6_final,$(TILE_ABSTRACT_STAGE)),cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/processing_tile.gds)

.PHONY: tile top
tile: processing_tile-place
top: stowage_dfe-place

# Placed timing, the delay-line and accumulator paths, congestion, and the layout picture of a level.
LEF_DIR      := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram_256x128.lef
PICTURE_LEFS_stowage_dfe := $(TILE_VIEWS)/processing_tile.lef
.PHONY: report-processing_tile report-stowage_dfe
report-processing_tile report-stowage_dfe: report-%:
	$(call orfs,$*) ORFS_ODB=$(PROJECT_ROOT)/$(call results,$*)/3_place.odb REPORT_DIR=$(PROJECT_ROOT)/$(FLOW_BUILD)/$*/placed \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_placed run
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/$*/placed/placed.def $(FLOW_BUILD)/$*/placed/placed.png \
	  --lef $(PICTURE_LEFS) $(PICTURE_LEFS_$*) 2>&1 | sed '/^Warning/d'

.PHONY: FORCE
FORCE:

# ==============================================================================
# CHECKS
# ==============================================================================

# Flow checks on a placed level: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies.
.PHONY: check-flow-processing_tile check-flow-stowage_dfe
CHECK_SDC_DIR ?= constraints
check-flow-processing_tile check-flow-stowage_dfe: check-flow-%:
	$(call orfs,$*) CHECK_ODB=$(PROJECT_ROOT)/$(call results,$*)/$(CHECK_STAGE).odb \
	  CHECK_SDC_DIR=$(PROJECT_ROOT)/$(CHECK_SDC_DIR) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow run

# The flow check must reject constraints that name a port the tile does not have.
.PHONY: check-flow-bad
check-flow-bad:
	mkdir -p $(FLOW_BUILD)
	! $(MAKE) --no-print-directory check-flow-processing_tile CHECK_SDC_DIR=tests/cases/flow_bad \
	  | tee $(FLOW_BUILD)/check_flow_bad.log
	grep -q "FLOW CHECK FAIL" $(FLOW_BUILD)/check_flow_bad.log

# Floorplan and scan targets on a placed level.
CHECK_STAGE ?= 3_3_place_gp
.PHONY: check-floorplan-processing_tile check-floorplan-stowage_dfe
check-floorplan-processing_tile check-floorplan-stowage_dfe: check-floorplan-%:
	CHECK_LEVEL=$* CHECK_ODB=$(call results,$*)/$(CHECK_STAGE).odb \
	  CHECK_START_ODB=$(call results,$*)/2_floorplan.odb \
	  CHECK_CONFIG=flow/$*/config.mk CHECK_SDC=constraints/$*.sdc \
	  openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl

# The chain rules must reject a top chain that begins in a tile. It needs a placed top, so it
# runs outside CI.
.PHONY: check-floorplan-chain-bad
check-floorplan-chain-bad:
	! CHECK_LEVEL=stowage_dfe CHECK_ODB=$(call results,stowage_dfe)/$(CHECK_STAGE).odb \
	  CHECK_EDIT=tests/cases/chain_end_bad/tile_first.tcl \
	  CHECK_CONFIG=flow/stowage_dfe/config.mk CHECK_SDC=constraints/stowage_dfe.sdc \
	  openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl \
	  | tee $(FLOW_BUILD)/check_chain_bad.log
	grep -q "^FAIL chains: chain 0 begins in tiles.*instead of on a flop of this level" $(FLOW_BUILD)/check_chain_bad.log

# The floorplan check must reject a known bad floorplan.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	mkdir -p $(FLOW_BUILD)
	! CHECK_LEVEL=stowage_dfe CHECK_DEF=tests/cases/floorplan_bad/stowage_dfe.def \
	  CHECK_CONFIG=flow/stowage_dfe/config.mk CHECK_SDC=constraints/stowage_dfe.sdc \
	  openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl \
	  | tee $(FLOW_BUILD)/check_floorplan_bad.log
	grep -q "FLOORPLAN FAIL" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -q "^routing: .* not checked .*because the database has none$$" $(FLOW_BUILD)/check_floorplan_bad.log
	! CHECK_LEVEL=stowage_dfe CHECK_DEF=tests/cases/keepout_bad/stowage_dfe.def \
	  CHECK_CONFIG=flow/stowage_dfe/config.mk CHECK_SDC=constraints/stowage_dfe.sdc \
	  openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl \
	  | tee $(FLOW_BUILD)/check_keepout_bad.log
	grep -q "^FAIL keep-out: net converter_valid has 3 routing shapes inside it" $(FLOW_BUILD)/check_keepout_bad.log
	grep -q "^FAIL keep-out: net through has 1 routing shape inside it, the first a via VIA23" $(FLOW_BUILD)/check_keepout_bad.log
	grep -q "^FAIL keep-out: net VDD has 1 special shape inside it, the first a M5 shape" $(FLOW_BUILD)/check_keepout_bad.log
	grep -q "^FAIL keep-out: net VSS has 1 special shape inside it, the first a via VIA67" $(FLOW_BUILD)/check_keepout_bad.log
	grep -q "^FAIL keep-out: pin VDD has a shape on M9 inside it" $(FLOW_BUILD)/check_keepout_bad.log
	grep -q "^FAIL layers: net upper is routed on M8" $(FLOW_BUILD)/check_keepout_bad.log
	! grep -q "net \(edge\|converter_ready\)" $(FLOW_BUILD)/check_keepout_bad.log

# Sign-off's early checks on every level: constraints and taps on the placed tile, and on the
# top's synthesized netlist.
.PHONY: early early-processing_tile early-stowage_dfe
early: early-processing_tile early-stowage_dfe
early-processing_tile: $(call results,processing_tile)/3_3_place_gp.odb
	signoff run signoff/processing_tile.toml -j $(NUM_CORES) --early $< --out $(FLOW_BUILD)/processing_tile/early
early-stowage_dfe: $(call results,stowage_dfe)/1_2_yosys.v
	signoff run signoff/stowage_dfe.toml -j $(NUM_CORES) --early $< --out $(FLOW_BUILD)/stowage_dfe/early

# The flow's part of CI. The top is synthesized and held to its early checks beside the tile's
# run through global placement, then the tile gets the flow, floorplan and scan checks, both bad
# cases and its own early checks.
.PHONY: ci-flow
ci-flow:
	mkdir -p $(FLOW_BUILD)
	$(MAKE) --no-print-directory early-stowage_dfe > $(FLOW_BUILD)/ci_top.log 2>&1 & top=$$!; \
	  tile=0; $(MAKE) --no-print-directory processing_tile-gpl || tile=$$?; \
	  wait $$top || { cat $(FLOW_BUILD)/ci_top.log; exit 1; }; cat $(FLOW_BUILD)/ci_top.log; exit $$tile
	$(MAKE) --no-print-directory check-flow-processing_tile CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan-processing_tile CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory check-flow-bad
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory early-processing_tile

# ==============================================================================
# HAND-OFF
# ==============================================================================
# GDS, LEF, Liberty, netlist, SPEF and constraints of each level, the skew schedule and the top's
# pin order, gathered under build/handoff. HANDOFF_RUN names the run that made the databases, and
# the pin order table in doc/ is written again with that name.

HANDOFF     := build/handoff
HANDOFF_RUN ?=

.PHONY: handoff
handoff: $(call results,processing_tile)/6_final.gds $(call results,stowage_dfe)/6_final.gds
	mkdir -p $(HANDOFF)
	for level in processing_tile stowage_dfe; do \
	  results=$(FLOW_BUILD)/$$level/results/asap7/$$level/base; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level.gds; \
	  cp $$results/6_final.v $(HANDOFF)/$$level.v; \
	  cp $$results/6_final.sdc $(HANDOFF)/$$level.flow.sdc; \
	  cp constraints/$$level.sdc constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/; \
	  cp $$results/scan_chains.txt $(HANDOFF)/$$level.scan_chains.txt; \
	done
	$(MAKE) --no-print-directory TILE_ABSTRACT_STAGE=6_final $(TILE_VIEWS)/processing_tile.lef
	cp $(TILE_VIEWS)/processing_tile.lef $(TILE_VIEWS)/processing_tile_slow.lib \
	  $(TILE_VIEWS)/processing_tile_fast.lib $(TILE_VIEWS)/processing_tile_typical.lib $(HANDOFF)/
	$(call top_abstract,slow)
	$(call top_abstract,fast)
	$(call top_abstract,typical) \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(RAM_LIBS) $(PROJECT_ROOT)/$(TILE_VIEWS)/processing_tile_typical.lib'
	cp $(TOP_RESULTS)/stowage_dfe.lef $(TOP_RESULTS)/stowage_dfe_slow.lib $(TOP_RESULTS)/stowage_dfe_fast.lib \
	  $(TOP_RESULTS)/stowage_dfe_typical.lib $(HANDOFF)/
	for level in processing_tile stowage_dfe; do \
	  results=$(FLOW_BUILD)/$$level/results/asap7/$$level/base; \
	  report=$(SIGNOFF_BUILD)/$$level/report.json; \
	  judged=$$(sed -n "s|.*\"$$results/6_final.odb\": \"\([0-9a-f]*\)\".*|\1|p" $$report); \
	  final=$$(sha256sum $$results/6_final.odb | cut -d ' ' -f 1); \
	  if [ "$$judged" != "$$final" ]; then \
	    echo "handoff: $$report is not the sign-off of $$results/6_final.odb, so its parasitics are not handed off"; \
	    exit 1; \
	  fi; \
	  for corner in SS TT FF; do \
	    cp $(SIGNOFF_BUILD)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level.$$corner.spef; \
	  done; \
	done
	cp constraints/skew_schedule.tsv $(HANDOFF)/
	PIN_ODB=$(TOP_RESULTS)/6_final.odb PIN_LIST=$(HANDOFF)/stowage_dfe.pins.tsv \
	  PIN_TABLE=doc/pin_order.inc PIN_RUN='$(HANDOFF_RUN)' \
	  openroad -no_init -no_splash -threads 1 -exit flow/pin_order.tcl
	cp doc/pin_order.inc $(HANDOFF)/stowage_dfe.pin_order.rst

# The slice's own views for chip integration, one corner a session as for the tile.
TOP_RESULTS := $(call results,stowage_dfe)
top_abstract = $(call orfs,stowage_dfe) ABSTRACT_SOURCE=6_final CORNERS=$(1) \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) run

include verify.mk
include scan.mk
include timing.mk
