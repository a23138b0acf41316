# Figures for the integration notes, flat through the routed tiles on sign-off's netlists and
# parasitics, in one sta session for one mode and corner (INTEGRATION_MODE, INTEGRATION_CORNER).
# They are measurements for the notes, not a check, but a run that cannot read its inputs or
# leaves a figure out ends in FAIL.
set failures 0
proc fail {message} {
  puts "$message FAIL"
  incr ::failures
}
proc finish {} {
  if {$::failures} {
    puts "INTEGRATION FAIL"
    exit 1
  }
  puts "INTEGRATION DONE"
  exit 0
}

foreach name {TIMING_TOP_NETLIST TIMING_TILE_NETLIST TIMING_TOP_PARASITICS TIMING_TILE_PARASITICS
              INTEGRATION_SDC INTEGRATION_MODE INTEGRATION_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "inputs: $name is not set"
  }
}
if {$failures} {
  finish
}
set mode $::env(INTEGRATION_MODE)
set corner $::env(INTEGRATION_CORNER)
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  fail "inputs: unknown corner $corner"
  finish
}
set process [dict get {slow SS fast FF typical TT} $corner]
set_cmd_units -time ps -capacitance fF

# INPUTS
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set files {}
foreach vt {L R SL} {
  foreach {group date suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz SEQ 220123 lib SIMPLE 211120 lib.gz} {
    lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.$suffix
  }
}
lappend files $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
set spef_top $::env(TIMING_TOP_PARASITICS)/$process.spef
set spef_tile $::env(TIMING_TILE_PARASITICS)/$process.spef
foreach file [concat $files [list $::env(TIMING_TILE_NETLIST) $::env(TIMING_TOP_NETLIST) $spef_top $spef_tile \
                                  $::env(INTEGRATION_SDC)]] {
  if {![file isfile $file]} {
    fail "missing input: $file"
  }
}
if {$failures} {
  finish
}
foreach file $files {
  read_liberty $file
}
read_verilog $::env(TIMING_TILE_NETLIST)
read_verilog $::env(TIMING_TOP_NETLIST)
link_design stowage_dfe
read_spef $spef_top
foreach index {0 1 2 3} {
  read_spef -path "tiles\[$index\].processor" $spef_tile
}

# CONSTRAINTS
# As in flow/flat_timing.tcl, SE is held at 0 at the clock gates in shift before the constraints
# are read, so that gated registers are clocked and counted in the means.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {$mode eq "shift" && [llength $clock_gates]} {
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
  set_disable_timing -from CLK -to ENA $clock_gates
}
set ::clock_tree_built 1
source $::env(INTEGRATION_SDC)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_*]
set_propagated_clock [all_clocks]
puts "inputs: $mode mode at $process, [llength [get_cells -hierarchical *]] cells"

# CLOCK MEANS AND PORT REGISTERS
# The mean over every register of a clock is what the port budgets count from. Port registers
# are those that an interface input reaches or that reach an interface output.
set interface_inputs [get_ports -quiet {converter_* baseband_* ring_*} -filter "direction == input"]
set interface_outputs [get_ports -quiet {converter_* baseband_* ring_*} -filter "direction == output"]
set port_registers {}
foreach path [find_timing_paths -path_delay max -from $interface_inputs -group_path_count 5000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -path_delay max -to $interface_outputs -group_path_count 5000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
foreach clock {clk_core clk_converter clk_baseband clk_ring} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    fail "clock $clock: no propagated arrival"
    continue
  }
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  set low 1e9
  set high -1e9
  set first 1e9
  set last -1e9
  set count 0
  dict for {pin corners} $pins {
    set arrival [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set first [expr {min($first, $arrival)}]
    set last [expr {max($last, $arrival)}]
    if {![dict exists $port_registers [sta::get_full_name [$pin instance]]]} {
      continue
    }
    set low [expr {min($low, $arrival - $mean)}]
    set high [expr {max($high, $arrival - $mean)}]
    incr count
  }
  puts [format "insertion %s %s %s: %.1f to %.1f ps over every sink, spread %.1f ps" \
    $clock $mode $process $first $last [expr {$last - $first}]]
  if {$count == 0} {
    puts [format "clock %s %s %s: mean %.1f ps over %d registers, no interface port register" \
      $clock $mode $process $mean [dict size $pins]]
  } else {
    puts [format "clock %s %s %s: mean %.1f ps over %d registers, %d port registers from %+.1f to %+.1f ps of it" \
      $clock $mode $process $mean [dict size $pins] $count $low $high]
  }
}

# SCHEDULED GROUPS
# The delay-line read and the writes into the SRAMs, and the accumulators with their bypass into
# the issue register and the paths out of them.
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set accumulators [get_cells -hierarchical *correlator.accumulator_*]
set issue_previous [get_cells -hierarchical *correlator.issue_previous_*]
if {[llength $macros] != 12} {
  fail "group delay_line_read: [llength $macros] delay-line SRAMs, not 12"
}
if {[llength $accumulators] == 0 || [llength $issue_previous] == 0} {
  fail "group accumulator: no accumulator or issue register found"
}
if {$failures} {
  finish
}
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set paths [list \
  delay_line_read "read from the SRAMs" [list -from $macros] \
  delay_line_read "into the SRAM inputs" [list -to $macros] \
  accumulator "into the accumulators" [list -to $accumulators] \
  accumulator "bypass into the issue register" [list -from $accumulators -to $issue_previous] \
  accumulator "out of the accumulators" [list -from $accumulators]]
foreach {group label selection} $paths {
  set found [find_timing_paths -path_delay $side {*}$selection -sort_by_slack -group_path_count 1]
  if {[llength $found] == 0} {
    fail "group $group $label: no path in $mode"
    continue
  }
  set path [lindex $found 0]
  puts [format "group %s %s %s %s, %s: slack %+.1f ps, %s to %s" $group $check $mode $process $label \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
finish
