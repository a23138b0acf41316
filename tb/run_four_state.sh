#!/bin/sh
set -e
cd "$(dirname "$0")/.."

if [ -z "$FLOW_HOME" ]; then
  echo "FLOW_HOME is not set, so the kit's clock-gate model cannot be found" >&2
  exit 2
fi
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
folder=build/tb/four_state
mkdir -p "$folder"

# The kit's timing checks are not needed without delays; Icarus reports them as unsupported.
iverilog -g2012 -o "$folder/sim" -s four_state_tb rtl/*.sv tb/fakeram_256x64.sv tb/fakeram_256x128.sv tb/four_state_tb.sv \
  "$cells" 2> "$folder/compile.log" || { grep -v "sorry: ifnone" "$folder/compile.log" >&2; exit 1; }

# The second run releases the converter reset while the core is still in reset.
vvp -n "$folder/sim" "$@" | tee "$folder/sim.log"
vvp -n "$folder/sim" +converter_first "$@" | tee "$folder/sim_converter_first.log"
grep -q "^FOUR-STATE PASS" "$folder/sim.log"
grep -q "^FOUR-STATE PASS" "$folder/sim_converter_first.log"
