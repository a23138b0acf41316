# SCHEDULED SRAM CLOCKS
# Each SRAM clock pin in a group of the skew schedule is brought to its planned offset from the
# clk_core mean. The mean is flat: the top's own sinks from the placed tree, and each tile's
# sinks as its clock pin's arrival plus the tile's own mean delay (TILE_CLOCK_MEAN over
# TILE_CLOCK_SINKS sinks, from the flat clock report of the routed tile). Every arrival read at the
# tree is taken that much earlier as the route made it in sram-tree-1: TRUNK_ROUTE_BIAS for the
# tile pins, TOP_CLOCK_ROUTE_BIAS for the top's own sinks and SRAM_TREE_ROUTE_BIAS for the SRAM
# pins. A pin that comes more than SCHEDULE_TOLERANCE early gets buffers between its gate and the
# pin, at most three.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set schedule_master [[ord::get_db] findMaster $::env(CLOCK_SCHEDULE_BUFFER)]
set tolerance $::env(SCHEDULE_TOLERANCE)
set ::route_bias $::env(TOP_CLOCK_ROUTE_BIAS)
set ::sram_bias $::env(SRAM_TREE_ROUTE_BIAS)

set file [open $::env(PROJECT_ROOT)/constraints/skew_schedule.tsv]
set rows [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file
set planned {}
set srams [get_cells -filter "ref_name =~ fakeram_*" *]
foreach pin [get_pins -of_objects $srams -filter "lib_pin_name == clk"] {
  set name [get_full_name [get_cells -of_objects $pin]]
  foreach row $rows {
    lassign [split $row "\t"] group pattern offset
    if {[string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $name]} {
      dict set planned [get_full_name $pin] [list $pin $group $offset]
    }
  }
}
set tiles [get_cells -filter "ref_name == processing_tile" *]
set ::tile_pins [get_pins -of_objects $tiles -filter "lib_pin_name == clk"]
set ::top_sinks [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
foreach pin [all_registers -clock_pins] {
  set ref [get_property [$pin instance] ref_name]
  if {![string match ICG* $ref] && $ref ne "processing_tile"} {
    lappend ::top_sinks $pin
  }
}

# Midway between early and late at the slow corner, so that the derates cancel.
proc clock_arrival {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk_core \^ \(clock prop\)} [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc clock_mean {} {
  set total 0.0
  set count 0
  foreach pin $::top_sinks {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival - $::route_bias}]
      incr count
    }
  }
  foreach pin $::tile_pins {
    set arrival [expr {[clock_arrival $pin] - $::env(TRUNK_ROUTE_BIAS) + $::env(TILE_CLOCK_MEAN)}]
    set total [expr {$total + $::env(TILE_CLOCK_SINKS) * $arrival}]
    incr count $::env(TILE_CLOCK_SINKS)
  }
  return [expr {$total / $count}]
}

# SRAM CLOCK TREE
# Leaf nets of the register trees came up to 30 ps later routed than read at the tree, and the
# latest of them set the latest SRAM pin (release-4). Each scheduled SRAM pin therefore leaves the
# register trees. It gets a clock gate of its own beside its clock pin, the gate itself where it
# drives nothing else, or else a copy on the same enables. The gates hang on a tree of fixed shape
# from the register trees' root: a buffer beside the root drives the wire to the middle of the
# gates, a chain of buffers there sets the level, and one buffer for each half of the gates, west
# and east, drives that half.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A clock buffer left without loads is removed, and so on up its net.
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    set loads [expr {[llength [$net getITerms]] - ($driver eq "" ? 0 : 1)}]
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set sram_gates {}
dict for {name plan} $planned {
  lassign $plan pin group offset
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm clk]
  set gated_net [$iterm getNet]
  set gate [driver_of $gated_net]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 921 "clock: $name is not driven by a clock gate"
  }
  if {[llength [$gated_net getITerms]] > 2} {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_sram_[llength $sram_gates]]
    foreach terminal {ENA SE} {
      [$copy findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
    }
    set net [odb::dbNet_create $block [$copy getName]_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    $iterm disconnect
    $iterm connect $net
    set gate $copy
  } else {
    set leaf_net [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    remove_unloaded $leaf_net
  }
  lassign [$iterm getAvgXY] - x y
  $gate setLocation $x [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  lappend sram_gates [list $gate $x $y]
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

if {[llength $sram_gates]} {
  set sram_gates [lsort -integer -index 1 $sram_gates]
  set half [expr {[llength $sram_gates] / 2}]
  lassign [centre $sram_gates] middle_x middle_y
  set root_driver [driver_of $::tree_root_net]
  lassign [$root_driver getLocation] root_x root_y
  set ::sram_chain_x $middle_x
  set ::sram_chain_y $middle_y
  set ::sram_chain_input [clock_buffer clock_sram_wire $root_x [expr {$root_y - [$::trunk_master getHeight]}] $::tree_root_net]
  set ::sram_chain_output [clock_buffer clock_sram_middle $middle_x $middle_y $::sram_chain_input]
  set ::sram_chain_stages 0
  foreach part [list [lrange $sram_gates 0 [expr {$half - 1}]] [lrange $sram_gates $half end]] side {west east} {
    lassign [centre $part] x y
    set net [clock_buffer clock_sram_$side $x $y $::sram_chain_output]
    foreach entry $part {
      [[lindex $entry 0] findITerm CLK] connect $net
    }
  }
  puts "clock: [llength $sram_gates] scheduled SRAM pins on clock gates of their own, fed from [$::tree_root_net getName]"
}

# One more chain stage, between the wire's buffer and the middle buffer
proc add_sram_stage {} {
  set name clock_sram_chain_$::sram_chain_stages
  set middle [driver_of $::sram_chain_output]
  set input [$middle findITerm A]
  $input disconnect
  set net [clock_buffer $name $::sram_chain_x $::sram_chain_y $::sram_chain_input]
  $input connect $net
  set ::sram_chain_input $net
  incr ::sram_chain_stages
}

estimate_parasitics -placement
sta::worst_slack_cmd max
source $::env(PROJECT_ROOT)/flow/clock_leaves.tcl
estimate_parasitics -placement
sta::worst_slack_cmd max
# SRAM TREE LEVEL
# Chain stages are added while the middle of the scheduled SRAM pins' span is early against plan by
# more than half of what one stage adds, the first stage being measured. The middle buffer then
# takes the size of SRAM_TRIM_BUFFERS that brings the middle of the span nearest its plan, a few
# picoseconds a size.
proc sram_span_delta {planned mean} {
  set deltas {}
  dict for {name plan} $planned {
    lassign $plan pin group offset
    lappend deltas [expr {[clock_arrival $pin] - $::sram_bias - $mean - $offset}]
  }
  return [expr {([tcl::mathfunc::min {*}$deltas] + [tcl::mathfunc::max {*}$deltas]) / 2.0}]
}
set step 0.0
while {[dict size $planned] && $::sram_chain_stages < $::env(SRAM_CHAIN_MAX)} {
  set delta [sram_span_delta $planned [clock_mean]]
  puts [format "clock: SRAM span middle %+.1f ps from plan with %d chain stages" $delta $::sram_chain_stages]
  if {$delta >= -$step / 2.0 && $::sram_chain_stages > 0} {
    break
  }
  if {$delta >= 0} {
    break
  }
  add_sram_stage
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set step [expr {[sram_span_delta $planned [clock_mean]] - $delta}]
}
if {[dict size $planned]} {
  set middle [driver_of $::sram_chain_output]
  set best_master [$middle getMaster]
  set best_delta inf
  foreach name $::env(SRAM_TRIM_BUFFERS) {
    $middle swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set delta [sram_span_delta $planned [clock_mean]]
    puts [format "clock: SRAM span middle %+.1f ps from plan with a %s in the middle" $delta $name]
    if {abs($delta) < abs($best_delta)} {
      set best_master [$middle getMaster]
      set best_delta $delta
    }
  }
  $middle swapMaster $best_master
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set mean [clock_mean]
puts [format "clock: clk_core mean %.1f ps, estimated flat over %d top sinks and %d tiles" $mean [llength $::top_sinks] [llength $::tile_pins]]
set added 0
dict for {name plan} $planned {
  lassign $plan pin group offset
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm clk]
  for {set round 0} {$round < 3} {incr round} {
    set delta [expr {[clock_arrival $pin] - $::sram_bias - $mean - $offset}]
    if {$delta >= -$tolerance} {
      break
    }
    lassign [$iterm getAvgXY] - x y
    set buffer [odb::dbInst_create $block $schedule_master clock_schedule_$added]
    $buffer setLocation $x [expr {$y - [$schedule_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_schedule_${added}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    incr added
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  puts [format "clock: %s in %s at %+.1f ps from plan after %d buffers" $name $group \
    [expr {[clock_arrival $pin] - $::sram_bias - $mean - $offset}] $round]
}
puts "clock: $added buffers for the skew schedule"
global_connect
