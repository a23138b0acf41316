# TILE CLOCK TRUNK
# A binary trunk of equal branches from the entry buffer to the tile clock pins, on a line
# in the switch channel just west of the tiles, one buffer at the middle of each span.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set trunk_pins {}
set trunk_x {}
foreach pin $::tile_clocks {
  lassign [$pin getAvgXY] - x y
  lappend trunk_pins [list $pin $y]
  lappend trunk_x $x
}
set trunk_pins [lsort -integer -index 1 $trunk_pins]
set ::trunk_x [expr {[tcl::mathfunc::min {*}$trunk_x] - round($::env(CLOCK_TRUNK_OFFSET) * $dbu)}]
set ::trunk_count 0

proc trunk_branch {pins driver_net} {
  set block [ord::get_db_block]
  set trunk_master $::trunk_master
  set trunk_x $::trunk_x
  if {[llength $pins] == 1} {
    [lindex $pins 0 0] connect $driver_net
    return
  }
  set sum 0
  foreach entry $pins {
    incr sum [lindex $entry 1]
  }
  set y [expr {$sum / [llength $pins]}]
  set name clock_trunk_$::trunk_count
  incr ::trunk_count
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation $trunk_x [expr {$y - [$trunk_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  set half [expr {[llength $pins] / 2}]
  trunk_branch [lrange $pins 0 [expr {$half - 1}]] $net
  trunk_branch [lrange $pins $half end] $net
}

trunk_branch $trunk_pins [$block findNet clk_core_entry]
puts "clock: trunk of $::trunk_count buffers to [llength $trunk_pins] tile clock pins at x [expr {$::trunk_x / double($dbu)}]"

# REGISTER TREE DELAY
# The tiles' registers arrive about 115 to 155 ps after their clock pins, so the top's own trees
# start CLOCK_TREE_DELAY_STAGES buffers behind the trunk, beside the entry buffer.
set entry_net [$block findNet clk_core_entry]
set roots {}
foreach iterm [$entry_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
    lappend roots $iterm
  }
}
set driver_net $entry_net
lassign [[$block findInst clock_entry_buffer] getLocation] entry_x entry_y
for {set stage 0} {$stage < $::env(CLOCK_TREE_DELAY_STAGES)} {incr stage} {
  set buffer [odb::dbInst_create $block $::trunk_master clock_tree_delay_$stage]
  $buffer setLocation [expr {$entry_x + ($stage + 1) * [$::trunk_master getWidth]}] $entry_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_tree_delay_${stage}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  set driver_net $net
}
foreach iterm $roots {
  $iterm disconnect
  $iterm connect $driver_net
}
puts "clock: [llength $roots] tree roots behind $::env(CLOCK_TREE_DELAY_STAGES) delay stages"
global_connect

source $::env(PROJECT_ROOT)/flow/clock_schedule.tcl
source $::env(PROJECT_ROOT)/flow/clock_post.tcl
