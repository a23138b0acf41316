# ==============================================================================
# FLAT TIMING AND CLOCKS
# ==============================================================================

TIMING_BUILD  := build/timing
TIMING_RUNS   := $(TIMING_BUILD)
SIGNOFF_BUILD ?= build/signoff

TILE_NETLIST    ?= $(SIGNOFF_BUILD)/processing_tile/layout/final.v
TOP_NETLIST     ?= $(SIGNOFF_BUILD)/stowage_dfe/layout/final.v
TILE_PARASITICS ?= $(SIGNOFF_BUILD)/processing_tile/parasitics
TOP_PARASITICS  ?= $(SIGNOFF_BUILD)/stowage_dfe/parasitics
TIMING_ESTIMATE ?= 0

FLAT_SDC_FUNC  ?= constraints/stowage_dfe_func.sdc
FLAT_SDC_SHIFT ?= constraints/stowage_dfe_shift.sdc
FLAT_MODES     ?= func shift
FLAT_CORNERS   ?= slow fast
CLOCK_SDC      ?= constraints/stowage_dfe_func.sdc
CLOCK_SCHEDULE ?= constraints/skew_schedule.tsv
CLOCK_NAMES    ?= clk_core clk_converter clk_baseband clk_ring

# PLACED INPUTS
# TIMING_INPUTS=placed times netlists written from each level's placed database, with ideal
# clocks for flat timing and estimated parasitics. Such a run is no sign-off figure and always
# ends in FAIL. The databases are copied once, so that a rebuild of the flow does not change
# them between runs. Remove build/timing/placed to take new ones.
TIMING_PLACED := $(TIMING_BUILD)/placed
ifeq ($(TIMING_INPUTS),placed)
TILE_NETLIST    := $(TIMING_PLACED)/processing_tile/netlist.v
TOP_NETLIST     := $(TIMING_PLACED)/stowage_dfe/netlist.v
TILE_PARASITICS := $(TIMING_PLACED)/processing_tile
TOP_PARASITICS  := $(TIMING_PLACED)/stowage_dfe
TIMING_ESTIMATE := 1
TIMING_RUNS     := $(TIMING_PLACED)
TIMING_INPUT_FILES := $(foreach level,processing_tile stowage_dfe,$(addprefix $(TIMING_PLACED)/$(level)/,netlist.v SS.spef FF.spef))
endif

$(TIMING_PLACED)/%/3_place.odb:
	mkdir -p $(@D)
	cp $(call results,$*)/3_place.odb $@

# Placement estimates use the kit's one set of layer RC, so the fast corner reads the same file.
$(TIMING_PLACED)/%/netlist.v $(TIMING_PLACED)/%/SS.spef $(TIMING_PLACED)/%/FF.spef: $(TIMING_PLACED)/%/3_place.odb
	printf '%s\n' \
	  'foreach file [glob $$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {' \
	  '  read_liberty $$file' \
	  '}' \
	  'read_db $<' \
	  'write_verilog $(@D)/netlist.v' \
	  'source $$::env(FLOW_HOME)/platforms/asap7/setRC.tcl' \
	  'estimate_parasitics -placement -spef_file $(@D)/SS.spef' \
	  | openroad -no_init -no_splash -threads 4 -exit /dev/stdin > $(@D)/write.log 2>&1
	cp $(@D)/SS.spef $(@D)/FF.spef

# A run that ends without its verdict line, after a crash or a Tcl error, fails all the same.
verdict = tail -n 1 $(1) | grep -qx "$(2) FAIL" || echo "$(2) FAIL" | tee -a $(1); exit 1

# Each run takes its output folder and any settings that differ from the defaults.
timing_inputs = TIMING_OUT=$(1) TIMING_ESTIMATE=$(TIMING_ESTIMATE) \
  TIMING_TILE_NETLIST=$(TILE_NETLIST) TIMING_TOP_NETLIST=$(TOP_NETLIST) \
  TIMING_TILE_PARASITICS=$(TILE_PARASITICS) TIMING_TOP_PARASITICS=$(TOP_PARASITICS)

# FLAT TIMING
# The script runs one sta session for each mode and corner, four at a time.
flat_timing = $(call timing_inputs,$(1)) FLAT_SDC_FUNC=$(FLAT_SDC_FUNC) FLAT_SDC_SHIFT=$(FLAT_SDC_SHIFT) \
  FLAT_MODES='$(FLAT_MODES)' FLAT_CORNERS='$(FLAT_CORNERS)' $(2) sta -no_init -no_splash -exit flow/flat_timing.tcl

.PHONY: flat-timing
flat-timing: $(TIMING_INPUT_FILES)
	mkdir -p $(TIMING_RUNS)/flat
	$(call flat_timing,$(TIMING_RUNS)/flat) | tee $(TIMING_RUNS)/flat.log || { $(call verdict,$(TIMING_RUNS)/flat.log,FLAT); }
	tail -n 1 $(TIMING_RUNS)/flat.log | grep -qx "FLAT PASS"

# The flat check must fail on a core clock cut to 600 ps, on a tile SPEF whose nets match nothing,
# and on a missing netlist. The first two cases time one mode and corner each.
FLAT_BAD := tests/cases/flat_bad
.PHONY: flat-timing-bad
flat-timing-bad: $(TIMING_INPUT_FILES)
	mkdir -p $(TIMING_RUNS)/flat_bad
	! $(call flat_timing,$(TIMING_RUNS)/flat_bad/period,FLAT_SDC_FUNC=$(FLAT_BAD)/stowage_dfe_func.sdc \
	  FLAT_MODES=func FLAT_CORNERS=slow) | tee $(TIMING_RUNS)/flat_bad/period.log
	grep -q "^  constraints: clk_core period 600.0 ps$$" $(TIMING_RUNS)/flat_bad/period.log
	grep -q "^  setup func slow: .* FAIL$$" $(TIMING_RUNS)/flat_bad/period.log
	grep -qx "FLAT FAIL" $(TIMING_RUNS)/flat_bad/period.log
	! $(call flat_timing,$(TIMING_RUNS)/flat_bad/parasitics,TIMING_TILE_PARASITICS=$(FLAT_BAD) \
	  FLAT_MODES=func FLAT_CORNERS=slow) | tee $(TIMING_RUNS)/flat_bad/parasitics.log
	grep -q "^  parasitics: .* unannotated .* FAIL$$" $(TIMING_RUNS)/flat_bad/parasitics.log
	grep -qx "FLAT FAIL" $(TIMING_RUNS)/flat_bad/parasitics.log
	! $(call flat_timing,$(TIMING_RUNS)/flat_bad/missing,TIMING_TOP_NETLIST=$(FLAT_BAD)/stowage_dfe.v) \
	  | tee $(TIMING_RUNS)/flat_bad/missing.log
	grep -q "^missing input: $(FLAT_BAD)/stowage_dfe.v FAIL$$" $(TIMING_RUNS)/flat_bad/missing.log
	grep -qx "FLAT FAIL" $(TIMING_RUNS)/flat_bad/missing.log

# CLOCKS
# Insertion and skew of every clock at SS, flat through the tiles, against the skew schedule.
clock_report = $(call timing_inputs,$(1)) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SCHEDULE=$(CLOCK_SCHEDULE) \
  CLOCK_NAMES='$(CLOCK_NAMES)' $(2) sta -no_init -no_splash -threads 4 -exit flow/clock_report.tcl

.PHONY: clock-report
clock-report: $(TIMING_INPUT_FILES)
	mkdir -p $(TIMING_RUNS)/clocks
	$(call clock_report,$(TIMING_RUNS)/clocks) | tee $(TIMING_RUNS)/clocks.log || { $(call verdict,$(TIMING_RUNS)/clocks.log,CLOCKS); }
	tail -n 1 $(TIMING_RUNS)/clocks.log | grep -qx "CLOCKS PASS"

# The clock report must fail on a schedule that plans the delay-line SRAMs 100 ps late, asks
# 150 ps of the accumulators and names a group that matches nothing.
.PHONY: clock-report-bad
clock-report-bad: $(TIMING_INPUT_FILES)
	mkdir -p $(TIMING_RUNS)/clocks_bad
	! $(call clock_report,$(TIMING_RUNS)/clocks_bad,CLOCK_SCHEDULE=tests/cases/clocks_bad/skew_schedule.tsv) \
	  | tee $(TIMING_RUNS)/clocks_bad.log
	grep -q "^group delay_line_read: 12 pins, planned +100.0 ps, .* FAIL$$" $(TIMING_RUNS)/clocks_bad.log
	grep -q "^group accumulator: planned offset +150.0 ps is over the limit of 120 ps FAIL$$" $(TIMING_RUNS)/clocks_bad.log
	grep -q "^group ring_lockup: .* matches no clock sink FAIL$$" $(TIMING_RUNS)/clocks_bad.log
	grep -qx "CLOCKS FAIL" $(TIMING_RUNS)/clocks_bad.log

# INTEGRATION FIGURES
# Clock means, port-register spread and the scheduled groups' worst paths for the integration
# notes, flat on sign-off's netlists and parasitics: func at SS and FF, shift at FF, side by side.
INTEGRATION_SESSIONS := func:slow func:fast shift:fast
integration_timing = $(call timing_inputs,$(TIMING_RUNS)/integration) \
  INTEGRATION_SDC=constraints/stowage_dfe_$(1).sdc INTEGRATION_MODE=$(1) INTEGRATION_CORNER=$(2) \
  sta -no_init -no_splash -exit flow/integration_timing.tcl > $(TIMING_RUNS)/integration/$(1)_$(2).log 2>&1

.PHONY: integration-timing
integration-timing: $(TIMING_INPUT_FILES)
	mkdir -p $(TIMING_RUNS)/integration
	rm -f $(TIMING_RUNS)/integration.log
	$(foreach session,$(INTEGRATION_SESSIONS),$(call integration_timing,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session)))) & ) wait
	failed=0; \
	for session in $(subst :,_,$(INTEGRATION_SESSIONS)); do \
	  log=$(TIMING_RUNS)/integration/$$session.log; \
	  grep -E "^(inputs|clock|insertion|group) |FAIL$$" $$log | tee -a $(TIMING_RUNS)/integration.log; \
	  tail -n 1 $$log | grep -qx "INTEGRATION DONE" || { echo "$$session: no result FAIL" | tee -a $(TIMING_RUNS)/integration.log; failed=1; }; \
	done; \
	test $$failed -eq 0
