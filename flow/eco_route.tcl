# V1 CORNER SPACING AT CELL VIAS
# The deck spaces V1 cuts 23 nm apart corner to corner (V1.S.2), and the technology LEF has no
# such rule. The router can then set its V1 onto an M1 stub of a pin diagonal to a V1 that the
# cell itself holds (ICGx8DC, route-top-4). Each such router via is moved along its own M2 wire,
# away from the cell's cut, until the two cuts are 23 nm apart across. The move is made only where
# the via's M1 stays on the pin and no other M2 comes within 18 nm, and the net's wire is encoded
# again with the one point changed.
#
# A route of the net instead, with the cut blocked, walked the whole die for an hour and left
# clk_baseband without its branch to the port (eco-top-3).
set cut_layer [[ord::get_db_tech] findLayer V1]
set cut_corner_min 23
set cut_bin 2000

# A master's box in die coordinates
proc die_box {inst box} {
  lassign $box x0 y0 x1 y1
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
  }
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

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
    foreach cut [dict get $master_cuts [$master getName]] {
      lassign [die_box $inst $cut] x0 y0 x1 y1
      dict lappend bins "[expr {$x0 / $bin}],[expr {$y0 / $bin}]" [list $x0 $y0 $x1 $y1 [$inst getName]]
      incr count
    }
  }
  puts "eco: [dict size $master_cuts] cell masters with their own V1, $count such cuts placed"
  return $bins
}

# Router V1 cuts that stand diagonal to a cell cut closer than the corner rule
proc cut_conflicts {block cut_layer bins bin corner_min {nets {}}} {
  set conflicts {}
  set via_boxes {}
  if {[llength $nets] == 0} {
    set nets [$block getNets]
  }
  foreach net $nets {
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
                lappend conflicts [list $net $rx0 $ry0 $rx1 $ry1 $inst_name $dx $dy $kx0 $ky0 $kx1 $ky1]
              }
            }
          }
        }
      }
    }
  }
  return $conflicts
}

# WIRE ENCODING
# A net's wire as a list of ops, and back. The decoder's rectangles have no binding, so their
# deltas are read from the wire's stream. The layer rules come from the net's non-default rule.
proc path_rule {wire layer} {
  set ndr [[$wire getNet] getNonDefaultRule]
  if {$ndr eq "NULL"} {
    return NULL
  }
  return [$ndr getLayerRule $layer]
}

proc decode_wire {wire} {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
    switch $op {
      0 {
        lappend ops [list PATH [$decoder getLayer] [$decoder getWireType] [path_rule $wire [$decoder getLayer]]]
      }
      1 {
        lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType] [path_rule $wire [$decoder getLayer]]]
      }
      4 {
        lappend ops [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      5 {
        lappend ops [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      6 {
        lappend ops [list VIA [$decoder getVia] [$decoder getJunctionId]]
      }
      7 {
        lappend ops [list TECH_VIA [$decoder getTechVia] [$decoder getJunctionId]]
      }
      8 {
        set id [$decoder getJunctionId]
        lappend ops [list RECT [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]] $id]
      }
      9 {
        lappend ops [list ITERM [$decoder getITerm]]
      }
      10 {
        lappend ops [list BTERM [$decoder getBTerm]]
      }
      default {
        error "wire op $op of [[$wire getNet] getName] is not handled"
      }
    }
  }
  return $ops
}

proc encode_wire {wire ops from to} {
  set ids {}
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    switch [lindex $op 0] {
      PATH {
        lassign $op kind layer type rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      JUNCTION {
        lassign $op kind junction type rule
        if {$rule eq "NULL"} {
          $encoder newPath [dict get $ids $junction] $type
        } else {
          $encoder newPath [dict get $ids $junction] $type $rule
        }
      }
      POINT {
        lassign $op kind x y id
        if {[list $x $y] eq $from} {
          lassign $to x y
        }
        dict set ids $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $op kind x y ext id
        if {[list $x $y] eq $from} {
          lassign $to x y
        }
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      VIA {
        dict set ids [lindex $op 2] [$encoder addVia [lindex $op 1]]
      }
      TECH_VIA {
        dict set ids [lindex $op 2] [$encoder addTechVia [lindex $op 1]]
      }
      RECT {
        lassign $op kind x0 y0 x1 y1 id
        dict set ids $id [$encoder addRect $x0 $y0 $x1 $y1]
      }
      ITERM {
        $encoder addITerm [lindex $op 1]
      }
      BTERM {
        $encoder addBTerm [lindex $op 1]
      }
    }
  }
  $encoder end
}

proc raw_stream {wire} {
  set stream {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend stream [$wire getOpcode $i] [$wire getData $i]
  }
  return $stream
}

# Shapes on M2 and V1 near a point: wires of every net, the given net's cut at the point aside,
# and the cells' pins and obstructions. On M2 the given net's own wire and pins are left out.
proc shapes_near {block net px py reach m2 cut_layer} {
  set shapes [dict create $m2 {} $cut_layer {}]
  set via_boxes {}
  foreach other [$block getNets] {
    set wire [$other getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set on_m2 0
    set x ""
    set y ""
    for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
      if {$op == 0 || $op == 1} {
        set on_m2 [expr {[$decoder getLayer] eq $m2 && $other ne $net}]
        set x ""
      } elseif {$op == 4 || $op == 5} {
        lassign [$decoder getPoint] x1 y1
        if {$on_m2 && $x ne "" && max($x, $x1) >= $px - $reach && min($x, $x1) <= $px + $reach
            && max($y, $y1) >= $py - $reach && min($y, $y1) <= $py + $reach} {
          dict lappend shapes $m2 [list [expr {min($x, $x1) - 9}] [expr {min($y, $y1) - 9}] [expr {max($x, $x1) + 9}] [expr {max($y, $y1) + 9}]]
        }
        set x $x1
        set y $y1
      } elseif {($op == 6 || $op == 7) && $x eq ""} {
        error "eco: a via of [$other getName] follows no point"
      } elseif {($op == 6 || $op == 7) && abs($x - $px) <= $reach && abs($y - $py) <= $reach} {
        if {$other eq $net && $x == $px && $y == $py} {
          continue
        }
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq $cut_layer || ($layer eq $m2 && $other ne $net)} {
            dict lappend shapes $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $px - $reach || [$bbox xMin] > $px + $reach || [$bbox yMax] < $py - $reach || [$bbox yMin] > $py + $reach} {
      continue
    }
    set boxes {}
    foreach box [[$inst getMaster] getObstructions] {
      lappend boxes [list $box 1]
    }
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list $box [expr {[$iterm getNet] ne $net}]]
        }
      }
    }
    foreach item $boxes {
      lassign $item box other_net
      set layer [$box getTechLayer]
      if {$layer eq $cut_layer || ($layer eq $m2 && $other_net)} {
        dict lappend shapes $layer [die_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $shapes
}

# REPAIR
set cut_bins [cell_cut_bins $block $cut_layer $cut_bin]
set conflicts [cut_conflicts $block $cut_layer $cut_bins $cut_bin $cut_corner_min]
puts "eco: [llength $conflicts] router V1 cuts under $cut_corner_min nm corner to corner from a cell's V1"
set m1 [[ord::get_db_tech] findLayer M1]
set m2 [[ord::get_db_tech] findLayer M2]
set moved_nets {}
foreach conflict $conflicts {
  lassign $conflict net x0 y0 x1 y1 inst_name dx dy kx0 ky0 kx1 ky1
  set px [expr {($x0 + $x1) / 2}]
  set py [expr {($y0 + $y1) / 2}]
  set step [expr {$cut_corner_min - $dx}]
  set nx [expr {$kx0 >= $x1 ? $px - $step : $px + $step}]
  set problem ""

  # The cut must be one VIA12, and every segment that ends at it horizontal.
  set ops [decode_wire [$net getWire]]
  set last ""
  set vias 0
  foreach op $ops {
    set kind [lindex $op 0]
    if {$kind eq "PATH" || $kind eq "JUNCTION"} {
      set last ""
    } elseif {$kind eq "POINT" || $kind eq "POINT_EXT"} {
      set point [lrange $op 1 2]
      if {$last ne "" && [list $px $py] in [list $point $last] && [lindex $point 1] != [lindex $last 1]} {
        set problem "a segment at the cut is not horizontal"
      }
      set last $point
    } elseif {($kind eq "TECH_VIA" || $kind eq "VIA") && $last eq [list $px $py]} {
      if {[[lindex $op 1] getName] ne "VIA12"} {
        set problem "the cut is not a VIA12"
      }
      incr vias
    }
  }
  if {$vias != 1} {
    set problem "$vias vias at the cut"
  }

  # The via's M1 (18 nm wide) must stay on an M1 shape of the net's pin on that cell.
  set on_pin 0
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m1} {
          continue
        }
        lassign [die_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] bx0 by0 bx1 by1
        if {$bx0 <= $nx - 9 && $bx1 >= $nx + 9 && $by0 <= $py + 9 && $by1 >= $py - 9} {
          set on_pin 1
        }
      }
    }
  }
  if {!$on_pin} {
    set problem "the moved via would leave the pin's M1"
  }

  # No other M2 within 18 nm of the moved via's M2 (28 x 18 nm) or of the longer wire, and no
  # other V1 within 23 nm of the moved cut.
  set reach_x0 [expr {min($nx, $px) - 14 - 18}]
  set reach_x1 [expr {max($nx, $px) + 14 + 18}]
  set near [shapes_near $block $net $px $py 400 $m2 $cut_layer]
  foreach shape [dict get $near $m2] {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx1 > $reach_x0 && $sx0 < $reach_x1 && $sy1 > $py - 9 - 18 && $sy0 < $py + 9 + 18} {
      set problem "M2 at ($sx0 $sy0 $sx1 $sy1) is within 18 nm"
    }
  }
  foreach shape [dict get $near $cut_layer] {
    lassign $shape sx0 sy0 sx1 sy1
    set gap_x [expr {max(0, max($sx0 - ($nx + 9), ($nx - 9) - $sx1))}]
    set gap_y [expr {max(0, max($sy0 - ($py + 9), ($py - 9) - $sy1))}]
    if {hypot($gap_x, $gap_y) < $cut_corner_min} {
      set problem "V1 at ($sx0 $sy0 $sx1 $sy1) is within $cut_corner_min nm"
    }
  }

  # The wire is encoded again unchanged first, and must come out the same.
  set stream [raw_stream [$net getWire]]
  encode_wire [$net getWire] $ops {} {}
  if {[raw_stream [$net getWire]] ne $stream} {
    error "eco: the wire of [$net getName] does not encode back to itself"
  }

  if {$problem ne ""} {
    puts "eco:   [$net getName] at ($px $py) beside $inst_name left in place: $problem"
    continue
  }
  encode_wire [$net getWire] $ops [list $px $py] [list $nx $py]
  lappend moved_nets $net
  puts "eco:   [$net getName] via moved from ($px $py) to ($nx $py) beside $inst_name"
}

# The moved nets' cuts are compared with the cells' cuts again.
set left [expr {[llength $conflicts] - [llength $moved_nets]}]
if {[llength $moved_nets] > 0} {
  incr left [llength [cut_conflicts $block $cut_layer $cut_bins $cut_bin $cut_corner_min $moved_nets]]
}
puts "eco: [llength $moved_nets] vias moved, $left router V1 cuts left under the corner rule"
if {$left > 0} {
  utl::warn FLW 941 "eco: $left router V1 cuts left under the corner rule"
}
