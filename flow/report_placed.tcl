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
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros [get_pins [$inst getName]/clk]
  }
}
set returns [register_pins *read_return_data* D]
if {[llength $macros] > 0 && [llength $returns] > 0} {
  report_checks -path_delay max -from $macros -to $returns -format full_clock_expanded \
    -fields {slew cap fanout} > $out/delay_line_read.rpt
  report_checks -path_delay max -from $macros -to $returns -group_path_count 12 -unique_paths_to_endpoint \
    -format end > $out/delay_line_read_ends.rpt
  set path [lindex [find_timing_paths -from $macros -to $returns -path_delay max] 0]
  set slack [get_property $path slack]
  set summary [open $out/summary.txt a]
  puts $summary [format "delay-line read slack %.1f ps, early macro clock offset needed %.1f ps" $slack [expr {max(0.0, -$slack)}]]
  close $summary
}

# ACCUMULATOR
# The add into the accumulator register and the bypass back into the issue register, which
# close in one cycle each.
set accumulators {}
foreach pattern {*accumulator_real* *accumulator_imag* *accumulator_energy* *issue_previous_*} {
  lappend accumulators {*}[register_pins $pattern D]
}
if {[llength $accumulators] > 0} {
  report_checks -path_delay max -to $accumulators -format full_clock_expanded \
    -fields {slew cap fanout} > $out/accumulator.rpt
  set path [lindex [find_timing_paths -to $accumulators -path_delay max] 0]
  set slack [get_property $path slack]
  set summary [open $out/summary.txt a]
  puts $summary [format "accumulator slack %.1f ps, late accumulator offset needed %.1f ps" $slack [expr {max(0.0, -$slack)}]]
  close $summary
}

# PICTURE
write_def $out/placed.def

# CONGESTION
# A global route with the flow's layer settings, allowed to overflow, gives the placed congestion.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
