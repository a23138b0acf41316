#!/bin/bash
set -eo pipefail
cd "$(dirname "$0")/../.."

level=$1
case "$level" in
  processing_tile) ;;
  stowage_dfe) ;;
  *)
    echo "usage: $0 processing_tile|stowage_dfe" >&2
    exit 2
    ;;
esac

stage=${SCAN_STAGE:-3_place}
tile_stage=${SCAN_TILE_STAGE:-3_place}
folder=${SCAN_FOLDER:-build/scan/$level}
edit=${SCAN_EDIT:-}
unset SCAN_EDIT
platform=$FLOW_HOME/platforms/asap7
start=$SECONDS

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set, so the kit's cells cannot be found"
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$folder"

# CELL MODELS
# Yosys writes a model of every cell from the typical Liberty of each threshold. It leaves out
# the clock gate, whose model is tests/scan/icg_cell.sv.
liberty=$(ls $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_*.lib) || fail "kit Liberty missing"
yosys -q -l "$folder/cells.log" -p "$(for file in $liberty; do echo "read_liberty -ignore_miss_func $file;"; done) write_verilog -noattr $folder/cells.v" \
  > /dev/null || fail "Yosys could not read the kit's Liberty (see $folder/cells.log)"

# NETLISTS AND CHAIN LENGTHS
# At the top each tile is simulated from its own netlist, so the top's core chains run through
# the tiles' chains.
write_netlist() {
  local design=$1 odb=$2 out=$3 tile_chains=$4 edit=$5
  local chain_list
  chain_list=$(dirname "$odb")/scan_chains.txt
  [ -f "$odb" ] || fail "no database $odb"
  [ -f "$chain_list" ] || fail "no chain list $chain_list"
  mkdir -p "$out"
  rm -f "$out/netlist.v" "$out/chains.txt"
  SCAN_ODB=$odb SCAN_CHAIN_LIST=$chain_list SCAN_OUT=$out SCAN_TILE_CHAINS=$tile_chains SCAN_EDIT=$edit \
    openroad -no_init -no_splash -threads 1 -exit tests/scan/write_netlist.tcl > "$out/write_netlist.log" 2>&1 \
    || { tail -3 "$out/write_netlist.log"; fail "netlist of $design not written (see $out/write_netlist.log)"; }
  [ -s "$out/netlist.v" ] && [ -s "$out/chains.txt" ] || fail "netlist of $design not written"
}

netlists=()
tile_chains=""
if [ "$level" = stowage_dfe ]; then
  write_netlist processing_tile build/flow/processing_tile/results/asap7/processing_tile/base/$tile_stage.odb \
    "$folder/processing_tile" "" ""
  netlists+=("$folder/processing_tile/netlist.v" tb/fakeram_256x64.sv tb/fakeram_256x128.sv)
  tile_chains=$folder/processing_tile/chains.txt
fi
write_netlist $level build/flow/$level/results/asap7/$level/base/$stage.odb "$folder" "$tile_chains" "$edit"
netlists+=("$folder/netlist.v")

# SIMULATION
# The bench runs for well under a second, so the C++ is compiled without optimization.
rm -rf "$folder/obj"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ${level}_scan_tb --Mdir "$folder/obj" -o scan_shift -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$folder/cells.v" tests/scan/icg_cell.sv "${netlists[@]}" tests/scan/scan_shift.sv tests/scan/${level}_scan_tb.sv \
  > "$folder/verilator.log" 2>&1 || { grep -m 5 "%Error" "$folder/verilator.log"; fail "Verilator could not build the bench (see $folder/verilator.log)"; }

timeout 1200 "$folder/obj/scan_shift" +verilator+quiet +chains="$folder/chains.txt" > "$folder/scan_shift.log" 2>&1 \
  || { cat "$folder/scan_shift.log"; fail "simulation stopped early"; }
sed '/Verilog \$finish/d; /^SCAN /d' "$folder/scan_shift.log"
echo "$level at $stage, $(( SECONDS - start )) s"
grep -qx "SCAN PASS" "$folder/scan_shift.log" || fail "not every chain shifts correctly"
echo "SCAN PASS"
