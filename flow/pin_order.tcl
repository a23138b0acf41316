read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# EDGE OF EACH PIN
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set edge ""
    set nearest inf
    foreach {side distance} $distances {
      if {$distance < $nearest} {
        set edge $side
        set nearest $distance
      }
    }
    set along [expr {$edge in {south north} ? $x : $y}]
    lappend rows [list $edge $along [$bterm getName] [$bterm getIoType] \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [[$box getTechLayer] getName]]
  }
}

# PIN LIST
# Sorted by edge, then west to east on the south and north edges and south to north on the
# west and east edges.
set out [open $::env(PIN_LIST) w]
puts $out "edge\tpin\tdirection\tx_um\ty_um\tlayer"
foreach row [lsort -index 1 -integer [lsort -index 0 $rows]] {
  lassign $row edge - name direction x y layer
  lappend by_edge($edge) [list $name $direction $x $y $layer]
}
foreach edge {south north west east} {
  if {![info exists by_edge($edge)]} {
    continue
  }
  foreach pin $by_edge($edge) {
    puts $out [join [concat $edge $pin] "\t"]
  }
}
close $out
puts "pins: [llength $rows] pins written to $::env(PIN_LIST)"
