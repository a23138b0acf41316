# ==============================================================================
# SCAN AND CELL SHARES
# ==============================================================================

SCAN_STAGE  ?= 3_place
CELLS_STAGE ?= 3_place

# Shift simulation through every chain of a level's netlist. At the top the tiles are simulated
# from the tile netlist of the stage that the top's tile views came from.
.PHONY: scan-shift-processing_tile scan-shift-stowage_dfe
scan-shift-processing_tile scan-shift-stowage_dfe: scan-shift-%:
	SCAN_STAGE=$(SCAN_STAGE) SCAN_TILE_STAGE=$(TILE_ABSTRACT_STAGE) tests/scan/run_scan_shift.sh $*

# The shift simulation must reject a tile netlist whose chain 2 skips one flop.
.PHONY: scan-shift-bad
scan-shift-bad:
	mkdir -p build/scan
	! SCAN_STAGE=$(SCAN_STAGE) SCAN_FOLDER=build/scan/bad SCAN_EDIT=tests/cases/scan_bad/skip_flop.tcl \
	  tests/scan/run_scan_shift.sh processing_tile | tee build/scan/scan_shift_bad.log
	grep -q "^chain 2: .* pattern seen .* FAIL" build/scan/scan_shift_bad.log
	grep -qx "SCAN FAIL" build/scan/scan_shift_bad.log

# Hold-buffer area and SLVT cell shares of a level.
.PHONY: check-cells-processing_tile check-cells-stowage_dfe
check-cells-processing_tile check-cells-stowage_dfe: check-cells-%:
	CHECK_ODB=$(call results,$*)/$(CELLS_STAGE).odb openroad -no_init -no_splash -threads 1 -exit flow/check_cells.tcl

# The cell check must reject an SLVT-heavy layout with too many hold buffers, and a file that is
# not a database.
.PHONY: check-cells-bad
check-cells-bad:
	mkdir -p build/scan
	! CHECK_DEF=tests/cases/cells_bad/processing_tile.def \
	  openroad -no_init -no_splash -threads 1 -exit flow/check_cells.tcl | tee build/scan/check_cells_bad.log
	grep -q "^hold buffers: .* FAIL$$" build/scan/check_cells_bad.log
	grep -q "^SLVT cells: .* FAIL$$" build/scan/check_cells_bad.log
	! CHECK_ODB=tests/cases/cells_bad/processing_tile.def \
	  openroad -no_init -no_splash -threads 1 -exit flow/check_cells.tcl | tee build/scan/check_cells_unread.log
	grep -qx "CELLS FAIL" build/scan/check_cells_unread.log
