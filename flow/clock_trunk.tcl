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

# Coupling made up 26 of the 43.5 fF on the net from the middle buffer to the two branch buffers,
# and more of it on the south branch, which reached its tiles 8 ps after the north one
# (release-4). The trunk nets take twice the minimum spacing on every layer, as the tree roots do.
create_ndr -name clock_trunk -spacing {M1:M9 *2} -width {M1:M9 *1}
set ::trunk_rule [$block findNonDefaultRule clock_trunk]

# A trunk buffer at (x, y) on the net input, with its output net under the trunk's rule
proc clock_buffer {name x y input {rule 1}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$rule} {
    $net setNonDefaultRule $::trunk_rule
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

proc trunk_branch {pins driver_net} {
  if {[llength $pins] == 1} {
    [lindex $pins 0 0] connect $driver_net
    return
  }
  set sum 0
  foreach entry $pins {
    incr sum [lindex $entry 1]
  }
  set y [expr {$sum / [llength $pins] - [$::trunk_master getHeight] / 2}]
  set net [clock_buffer clock_trunk_$::trunk_count $::trunk_x $y $driver_net]
  incr ::trunk_count
  set half [expr {[llength $pins] / 2}]
  trunk_branch [lrange $pins 0 [expr {$half - 1}]] $net
  trunk_branch [lrange $pins $half end] $net
}

# With the spacing rule the trunk reached the tile pins 16 to 25 ps sooner (trunk-spacing-1), and
# the tiles' accumulators then sat about 9 ps early against the flat mean (clock-schedule-1).
# CLOCK_TRUNK_DELAY_STAGES buffers in the row above the entry buffer give that time back.
set entry_net [$block findNet clk_core_entry]
lassign [[$block findInst clock_entry_buffer] getLocation] entry_x entry_y
set driver_net $entry_net
for {set stage 0} {$stage < $::env(CLOCK_TRUNK_DELAY_STAGES)} {incr stage} {
  set x [expr {$entry_x + ($stage + 1) * [$::trunk_master getWidth]}]
  set driver_net [clock_buffer clock_trunk_delay_$stage $x [expr {$entry_y + [$::trunk_master getHeight]}] $driver_net]
}
trunk_branch $trunk_pins $driver_net
puts "clock: trunk of $::trunk_count buffers to [llength $trunk_pins] tile clock pins at x [expr {$::trunk_x / double($dbu)}], $::env(CLOCK_TRUNK_DELAY_STAGES) delay stages"

# REGISTER TREE DELAY
# The tiles' registers arrive about 115 to 155 ps after their clock pins, so the top's own trees
# start CLOCK_TREE_DELAY_STAGES buffers behind the trunk, beside the entry buffer.
set roots {}
foreach iterm [$entry_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
    lappend roots $iterm
  }
}
set driver_net $entry_net
for {set stage 0} {$stage < $::env(CLOCK_TREE_DELAY_STAGES)} {incr stage} {
  set x [expr {$entry_x + ($stage + 1) * [$::trunk_master getWidth]}]
  set driver_net [clock_buffer clock_tree_delay_$stage $x $entry_y $driver_net 0]
}
foreach iterm $roots {
  $iterm disconnect
  $iterm connect $driver_net
}
set ::tree_root_net $driver_net
puts "clock: [llength $roots] tree roots behind $::env(CLOCK_TREE_DELAY_STAGES) delay stages"
global_connect

source $::env(PROJECT_ROOT)/flow/clock_schedule.tcl
source $::env(PROJECT_ROOT)/flow/clock_post.tcl
