# DIE SIZE
# The core is sized from the synthesized netlist so that the starting utilization, counted as
# sign-off counts it (standard cells, taps and macros at their full footprint, over the core less
# the keep-out), meets the target. Flops are counted at their scan size, since they are swapped
# right after the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set grid 0.54
set margin 2.16

set scan_size {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  regexp {^([A-Za-z0-9]+)_ASAP7} $name -> family
  if {[dict exists $scan_size $family]} {
    set name [string map [list $family [dict get $scan_size $family]] $name]
    set master [[ord::get_db] findMaster $name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set aspect $::env(TARGET_ASPECT)
set keepout $::env(KEEPOUT_SIZE)
set keepout_in_core [expr {$keepout > 0 ? pow($keepout - $margin, 2) : 0.0}]

set needed [expr {($cell_area + $macro_area) / $utilization + $keepout_in_core}]
set width  [expr {sqrt($needed / $aspect)}]
set height [expr {$width * $aspect}]
# Each row gets two end caps and a tap every 25 um.
set taps   [expr {$height / $row_height * (2 + $width / 25.0) * 0.108 * $row_height}]
set needed [expr {($cell_area + $macro_area + $taps) / $utilization + $keepout_in_core}]
set width  [expr {ceil(sqrt($needed / $aspect) / $grid) * $grid}]
set height [expr {ceil($width * $aspect / $grid) * $grid}]

set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "die: cells %.1f um2, macros %.1f um2, taps %.1f um2, keep-out %.1f um2" \
  $cell_area $macro_area $taps $keepout_in_core]
puts [format "die: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" $width $height \
  $die_width $die_height [expr {100 * ($cell_area + $macro_area + $taps) / ($width * $height - $keepout_in_core)}]]
