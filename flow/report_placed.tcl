source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ORFS_ODB)] 3_place.sdc
estimate_parasitics -placement
set out $::env(REPORT_DIR)
file mkdir $out
set block [ord::get_db_block]

proc register_pins {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/$pin]
    }
  }
  return $pins
}

# SLACK
# Setup binds at the slow corner and hold at the fast one, so the worst over both corners is
# the figure of each.
set summary [open $out/summary.txt w]
puts $summary [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# CELLS
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary [format "cells %d, SLVT %d (%.1f%%), standard cell area %.0f um2" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}] $area]
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $out/setup_slow.rpt
report_checks -path_delay min -group_path_count 10 > $out/hold_fast.rpt

# DELAY-LINE READ
# From each delay-line macro's clock to the switch's read return registers.
set macros [get_pins -quiet */clk -filter "ref_name =~ fakeram_256x64"]
set returns [register_pins *read_return_data* D]
if {[llength $macros] > 0 && [llength $returns] > 0} {
  report_checks -path_delay max -from $macros -to $returns -format full_clock_expanded \
    -fields {slew cap fanout} > $out/delay_line_read.rpt
}

# ACCUMULATOR
# Into the hypothesis accumulators, whose add and bypass close in one cycle.
set accumulators [register_pins *accumulators* D]
if {[llength $accumulators] > 0} {
  report_checks -path_delay max -to $accumulators -format full_clock_expanded \
    -fields {slew cap fanout} > $out/accumulator.rpt
}
