set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set die_height  [expr {[[$block getDieArea] dy] / double($dbu)}]
set die_width   [expr {[[$block getDieArea] dx] / double($dbu)}]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The floorplan regions are drawn for a 162 x 324 um die and scale with it.
proc across {x} {
  return [expr {$x / 162.0 * $::die_width}]
}
proc up {y} {
  return [expr {$y / 324.0 * $::die_height}]
}

# PROCESSING TILES
# One column against the east edge, pins west toward the switch registers, spread evenly over the
# span between the Farrow and the output scheduler.
set tiles [instances_of processing_tile]
set tile_left $core_right
if {[llength $tiles] > 0} {
  lassign [size_of processing_tile] tile_width tile_height
  set span_bottom [up 62]
  set span_top [up 264]
  set gap [expr {($span_top - $span_bottom - [llength $tiles] * $tile_height) / [llength $tiles]}]
  if {$gap < 1} {
    utl::error FLW 910 "macros: [llength $tiles] tiles of $tile_height um do not fit in one column of [expr {$span_top - $span_bottom}] um"
  }
  set tile_left [expr {$core_right - $tile_width - 1}]
  foreach name $tiles index [lsearch -all $tiles *] {
    set y [expr {$span_bottom + $gap / 2 + $index * ($tile_height + $gap)}]
    place_macro -macro_name $name -location [list $tile_left $y] -orientation R0
  }
}

# DELAY-LINE ARRAY
# Four columns of three 256x64 macros above the keep-out, one column per memory tile, west of a
# 20 um switch region beside the tiles. Each macro is mirrored so that its pins face east into
# its own logic channel, and the read data runs on east to the switch registers. Names sort by
# stream, then bank, so bank 0 is at the bottom.
set delay_macros [instances_of fakeram_256x64]
lassign [size_of fakeram_256x64] delay_width delay_height
set array_right [expr {min([across 92], $tile_left - 20)}]
set column_pitch [expr {($array_right - $core_left) / 4}]
if {$column_pitch < $delay_width + 3} {
  utl::error FLW 912 "macros: columns of [format %.1f $column_pitch] um leave no channel beside the delay-line macros"
}
set array_bottom [up 38]
set row_pitch [expr {$delay_height + ([up 166] - [up 38] - 3 * $delay_height) / 3}]
foreach name $delay_macros index [lsearch -all $delay_macros *] {
  set column [expr {$index / 3}]
  set bank [expr {$index % 3}]
  set x [expr {$core_left + $column * $column_pitch}]
  set y [expr {$array_bottom + $bank * $row_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}

# BURST BUFFERS
# Four 256x128 macros side by side above the array, on the same columns and facing the same way.
set burst_macros [instances_of fakeram_256x128]
set burst_bottom [up 172]
foreach name $burst_macros index [lsearch -all $burst_macros *] {
  set x [expr {$core_left + $index * $column_pitch}]
  place_macro -macro_name $name -location [list $x $burst_bottom] -orientation MY
}
