# SCHEDULED SRAM CLOCKS
# Each SRAM clock pin in a group of the skew schedule is brought to its planned offset from the
# clk_core mean. The mean is flat: the top's own sinks from the placed tree, and each tile's
# sinks as its clock pin's arrival plus the tile's own mean delay (TILE_CLOCK_MEAN over
# TILE_CLOCK_SINKS sinks, from the flat clock report of the routed tile). A pin that comes more
# than SCHEDULE_TOLERANCE early gets buffers between its gate and the pin, at most three.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set schedule_master [[ord::get_db] findMaster $::env(CLOCK_SCHEDULE_BUFFER)]
set tolerance $::env(SCHEDULE_TOLERANCE)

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
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  foreach pin $::tile_pins {
    set total [expr {$total + $::env(TILE_CLOCK_SINKS) * ([clock_arrival $pin] + $::env(TILE_CLOCK_MEAN))}]
    incr count $::env(TILE_CLOCK_SINKS)
  }
  return [expr {$total / $count}]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
source $::env(PROJECT_ROOT)/flow/clock_leaves.tcl
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [clock_mean]
puts [format "clock: clk_core mean %.1f ps, estimated flat over %d top sinks and %d tiles" $mean [llength $::top_sinks] [llength $::tile_pins]]
set added 0
dict for {name plan} $planned {
  lassign $plan pin group offset
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm clk]
  for {set round 0} {$round < 3} {incr round} {
    set delta [expr {[clock_arrival $pin] - $mean - $offset}]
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
    [expr {[clock_arrival $pin] - $mean - $offset}] $round]
}
puts "clock: $added buffers for the skew schedule"
global_connect
