# ==============================================================================
# MODEL
# ==============================================================================

.PHONY: model
model: export OPENBLAS_NUM_THREADS := 1
model: export OMP_NUM_THREADS := 1
model:
	mkdir -p build/model
	$(PYTHON) -B model/test_model.py | tee build/model/test_model.log
	$(PYTHON) -B model/throughput.py | tee build/model/throughput.log
	! $(PYTHON) -B model/throughput.py --contexts 10 > build/model/throughput_overload.log

# ==============================================================================
# BENCH AND SIGN-OFF
# ==============================================================================

# The mutant runs are single-threaded simulations and fill twelve of the machine's 15 cores.
SIGNOFF_CORES ?= 12
# The tile's sign-off runs beside the top's flow under make -j2.
SIGNOFF_TILE_CORES ?= $(SIGNOFF_CORES)

.PHONY: vectors bench mutants four-state ci signoff
vectors:
	$(PYTHON) -B tb/gen_vectors.py

bench:
	signoff run signoff/stowage_dfe.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/stowage_dfe.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

four-state:
	bash tb/run_four_state.sh

# The checks that CI runs on every landing. The mutant runs and the flow run side by side, the
# mutants on eight cores, since the flow's steps use few of theirs.
CI_MUTANT_CORES ?= 8
ci: model
	mkdir -p build/signoff
	$(MAKE) --no-print-directory mutants SIGNOFF_CORES=$(CI_MUTANT_CORES) > build/signoff/ci_mutants.log 2>&1 & mutants=$$!; \
	  flow=0; $(MAKE) --no-print-directory ci-flow || flow=$$?; \
	  wait $$mutants || { cat build/signoff/ci_mutants.log; exit 1; }; cat build/signoff/ci_mutants.log; exit $$flow
	$(MAKE) --no-print-directory scan-shift-processing_tile SCAN_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory scan-shift-bad SCAN_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory check-cells-processing_tile CELLS_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory check-cells-bad

# Every level from a clean build to GDS, then the sign-off command on each with the release bars,
# the project's own checks and the hand-off views. The tile's steps start once the tile is built,
# beside the top's flow under make -j2, and the top's once both are, since the top's sign-off
# reads the tile's. Every step runs, and the target fails at the end if any step failed, so it
# passes only when nothing is left open.
SIGNOFF_TILE_STEPS = \
  "signoff run signoff/processing_tile.toml -j $(SIGNOFF_TILE_CORES) --release --out build/signoff/processing_tile" \
  "$(MAKE) --no-print-directory check-floorplan-processing_tile CHECK_STAGE=6_final" \
  "$(MAKE) --no-print-directory check-cells-processing_tile CELLS_STAGE=6_final" \
  "$(MAKE) --no-print-directory scan-shift-processing_tile SCAN_STAGE=6_final" \
  "$(MAKE) --no-print-directory four-state"
SIGNOFF_TOP_STEPS = \
  "signoff run signoff/stowage_dfe.toml -j $(SIGNOFF_CORES) --release --out build/signoff/stowage_dfe" \
  "$(MAKE) --no-print-directory check-floorplan-stowage_dfe CHECK_STAGE=6_final" \
  "$(MAKE) --no-print-directory check-cells-stowage_dfe CELLS_STAGE=6_final" \
  "$(MAKE) --no-print-directory scan-shift-stowage_dfe SCAN_STAGE=6_final" \
  "$(MAKE) --no-print-directory flat-timing" \
  "$(MAKE) --no-print-directory clock-report" \
  "$(MAKE) --no-print-directory handoff"

run_steps = failed=0; \
  for step in $(1); do \
    echo "== $$step"; \
    bash -c "$$step" || { failed=$$((failed + 1)); echo "== failed: $$step"; }; \
  done

.PHONY: signoff signoff-tile
signoff-tile: $(call results,processing_tile)/6_final.gds $(TILE_VIEWS)/processing_tile.lef
	mkdir -p build/signoff
	$(call run_steps,$(SIGNOFF_TILE_STEPS)); \
	echo $$failed > build/signoff/tile_steps.failed

# The hand-off comes last, because it takes each level's parasitics from its sign-off run.
signoff: signoff-tile $(call results,stowage_dfe)/6_final.gds
	$(call run_steps,$(SIGNOFF_TOP_STEPS)); \
	failed=$$((failed + $$(cat build/signoff/tile_steps.failed))); \
	echo "== $$failed steps failed"; \
	test $$failed -eq 0
