# DETAILED ROUTE OF THE ECO
# The nets in eco_nets, whose pins the ECO changed, lose their wires and are routed again in their
# guides, together with the nets of the cuts below.
#
# V1 CORNER SPACING AT CELL VIAS
# The deck spaces V1 cuts 23 nm apart corner to corner (V1.S.2), and the technology LEF has no
# such rule. The router can then set its V1 onto an M1 stub of a pin diagonal to a V1 that the
# cell itself holds (ICGx8DC, route-top-4). Each such router cut is blocked on V1 and its net is
# routed again, and the blockages are removed after the route.
set cut_layer [[ord::get_db_tech] findLayer V1]
set cut_corner_min 23
set cut_bin 2000

proc via_cut_boxes {via cut_layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $cut_layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Cell cuts in die coordinates, by bins of cut_bin
proc cell_cut_bins {block cut_layer bin} {
  set master_cuts {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set cuts {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $cut_layer} {
              lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $cut_layer} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $cuts] > 0 && [$master getType] eq "CORE"} {
        dict set master_cuts [$master getName] $cuts
      }
    }
  }
  set bins {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_cuts [$master getName]]} {
      continue
    }
    set orient [$inst getOrient]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach cut [dict get $master_cuts [$master getName]] {
      lassign $cut x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] [$inst getName]]
      dict lappend bins "[expr {($x + $x0) / $bin}],[expr {($y + $y0) / $bin}]" $box
      incr count
    }
  }
  puts "eco: [dict size $master_cuts] cell masters with their own V1, $count such cuts placed"
  return $bins
}

# Router V1 cuts that stand diagonal to a cell cut closer than the corner rule
proc cut_conflicts {block cut_layer bins bin corner_min} {
  set conflicts {}
  set via_boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set x 0
    set y 0
    for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
      if {$op == 4 || $op == 5} {
        lassign [$decoder getPoint] x y
        continue
      }
      if {$op == 7} {
        set via [$decoder getTechVia]
      } elseif {$op == 6} {
        set via [$decoder getVia]
      } else {
        continue
      }
      if {![dict exists $via_boxes $via]} {
        dict set via_boxes $via [via_cut_boxes $via $cut_layer]
      }
      foreach cut [dict get $via_boxes $via] {
        lassign $cut a b c d
        set rx0 [expr {$x + $a}]
        set ry0 [expr {$y + $b}]
        set rx1 [expr {$x + $c}]
        set ry1 [expr {$y + $d}]
        set bx [expr {$rx0 / $bin}]
        set by [expr {$ry0 / $bin}]
        foreach i {-1 0 1} {
          foreach j {-1 0 1} {
            set near "[expr {$bx + $i}],[expr {$by + $j}]"
            if {![dict exists $bins $near]} {
              continue
            }
            foreach cell_cut [dict get $bins $near] {
              lassign $cell_cut kx0 ky0 kx1 ky1 inst_name
              set dx [expr {max(0, max($kx0 - $rx1, $rx0 - $kx1))}]
              set dy [expr {max(0, max($ky0 - $ry1, $ry0 - $ky1))}]
              if {$dx > 0 && $dy > 0 && hypot($dx, $dy) < $corner_min} {
                lappend conflicts [list $net $rx0 $ry0 $rx1 $ry1 $inst_name $dx $dy]
              }
            }
          }
        }
      }
    }
  }
  return $conflicts
}

set cut_bins [cell_cut_bins $block $cut_layer $cut_bin]
if {![info exists eco_nets]} {
  set eco_nets {}
}
for {set cut_round 1} {$cut_round <= 4} {incr cut_round} {
  set conflicts [cut_conflicts $block $cut_layer $cut_bins $cut_bin $cut_corner_min]
  puts "eco: route round $cut_round, [llength $conflicts] router V1 cuts under $cut_corner_min nm corner to corner from a cell's V1"
  if {([llength $conflicts] == 0 && [llength $eco_nets] == 0) || $cut_round == 4} {
    break
  }
  set blockages {}
  set nets {}
  foreach net $eco_nets {
    dict set nets [$net getName] $net
  }
  foreach conflict $conflicts {
    lassign $conflict net x0 y0 x1 y1 inst_name dx dy
    puts "eco:   [$net getName] at ($x0 $y0) beside $inst_name, $dx nm across and $dy nm up"
    lappend blockages [odb::dbObstruction_create $block $cut_layer $x0 $y0 $x1 $y1]
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  set drc_report $::env(REPORTS_DIR)/5_3_eco_drc_$cut_round.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco: $markers router markers after the route"
  if {$markers > 0} {
    utl::warn FLW 942 "eco: detailed route left $markers markers ($drc_report)"
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set eco_nets {}
}
if {[llength $conflicts] > 0} {
  utl::warn FLW 941 "eco: [llength $conflicts] router V1 cuts left under the corner rule after three routes"
}
