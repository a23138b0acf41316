# Threshold swaps for slew and setup first (flow/eco.tcl), on the same extracted route.
source $::env(PROJECT_ROOT)/flow/eco.tcl

# SETUP MARGIN
# The top reads a tile through its timing view, which leaves out the derate on the tile's own
# clock, and flat timing through the routed tile reads some such paths lower than the top does,
# one by more than 10 ps (eco-top-4). The hold swaps below also need room in setup. Every path
# with less than ECO_SETUP_TARGET takes SLVT twins for every cell, as in flow/eco.tcl, for up
# to three rounds.
set setup_target $::env(ECO_SETUP_TARGET)
proc tile_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  return [expr {$cell ne "" && [get_property $cell ref_name] eq "processing_tile"}]
}
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set insts {}
  set tile_ends 0
  foreach end $ends {
    set pins [[$end path] pins]
    set through_tile 0
    foreach pin $pins {
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      if {[tile_pin $pin]} {
        set through_tile 1
      } else {
        lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
    incr tile_ends $through_tile
  }
  lassign [slvt_cell_count] slvt total
  if {$slvt > 0.24 * $total} {
    puts "eco: SLVT share at [format %.1f [expr {100.0 * $slvt / $total}]]%, no more swaps"
    break
  }
  set swapped 0
  foreach inst [lsort -unique $insts] {
    incr swapped [swap_to_slvt $inst]
  }
  puts "eco: setup round $round, [llength $ends] endpoints under $setup_target ps ($tile_ends through a tile pin), $swapped cells swapped to SLVT"
  if {$swapped == 0} {
    break
  }
}
report_worst_slack -max -digits 1

# The cell of the same function and drive at another threshold, when its outline and pins are
# the same
proc vt_twin {master vt} {
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} [$master getName] -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_$vt]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return ""
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set twin_boxes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend twin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes] ne [lsort $twin_boxes]} {
      return ""
    }
  }
  return $twin
}

# HOLD
# A hold miss left at the fast corner is a short path between leaves of the tree, which the
# router lengthened or the swaps above sped up. The launching flop or a cell on the path takes
# the next slower threshold of the same outline (SLVT to LVT, LVT to RVT). Paths under
# ECO_HOLD_TARGET are taken, because sign-off reads up to 5 ps less than this stage on some of
# them (route-top-3, route-top-4).
#
# The cells of a path are tried in order of their setup slack at the slow corner, above
# ECO_HOLD_SETUP_FLOOR only, and a flop only while its own inputs keep ECO_HOLD_INPUT_FLOOR of
# hold slack, because a slower flop needs a longer hold time. The capturing flop is tried last at
# the other thresholds, whose hold times differ by edge and slew. A swap is kept when the path
# gains, neither the worst nor the total negative hold slack gets lower, and the worst setup slack
# stays at or above ECO_SETUP_TARGET or does not get lower. With any positive setup slack let
# through, the swaps took the worst setup path from +9.3 to +2.7 ps (release-8). A slower cell
# can lose, since its slower edge lengthens the hold time of the flop that it drives. The rounds end when one no longer lowers the count of paths under the target,
# because later swaps only trade paths near the target for each other (route-top-4).
set hold_target $::env(ECO_HOLD_TARGET)
set setup_floor $::env(ECO_HOLD_SETUP_FLOOR)
set input_floor $::env(ECO_HOLD_INPUT_FLOOR)
proc setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc input_hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    # The clock pin carries the hold slack of the paths that the flop launches.
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc slower_twin {inst} {
  if {![regexp {_(SL|L)$} [[$inst getMaster] getName] -> vt]} {
    return ""
  }
  return [vt_twin [$inst getMaster] [dict get {SL L L R} $vt]]
}

set kept 0
set tried 0
set last_count 0
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0 || ($round > 1 && [llength $ends] >= $last_count)} {
    break
  }
  set last_count [llength $ends]

  # The paths are read before any other timing query or swap, which would free them. Cells are
  # kept as database instances, because the timer's names carry escapes.
  set paths {}
  set cell_of {}
  foreach end $ends {
    set insts {}
    foreach pin [lrange [[$end path] pins] 0 end-1] {
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      dict set cell_of $inst $cell
      lappend insts $inst
    }
    set end_inst ""
    if {[string first / [get_full_name [$end pin]]] >= 0} {
      set end_inst [sta::sta_to_db_inst [get_cells -of_objects [$end pin]]]
    }
    lappend paths [list [$end pin] [lsort -unique $insts] $end_inst]
  }
  set slack_of {}
  dict for {inst cell} $cell_of {
    set slack [setup_slack $cell]
    if {[[$inst getMaster] isSequential] && [input_hold_slack $cell] < $input_floor} {
      set slack -1e9
    }
    dict set slack_of $inst $slack
  }

  set round_kept 0
  foreach entry $paths {
    lassign $entry end_pin insts end_inst
    set order {}
    foreach inst $insts {
      if {[dict get $slack_of $inst] > $setup_floor} {
        lappend order [list [dict get $slack_of $inst] $inst]
      }
    }
    set tries {}
    foreach item [lsort -real -decreasing -index 0 $order] {
      lappend tries [list [lindex $item 1] [slower_twin [lindex $item 1]]]
    }
    if {$end_inst ne ""} {
      foreach vt {SL L R} {
        lappend tries [list $end_inst [vt_twin [$end_inst getMaster] $vt]]
      }
    }
    foreach try $tries {
      lassign $try inst twin
      if {$twin eq "" || $twin eq [$inst getMaster]} {
        continue
      }
      set end_before [get_property $end_pin slack_min]
      set hold_before [worst_slack -min]
      set hold_total_before [total_negative_slack -min]
      set setup_before [worst_slack -max]
      set master [$inst getMaster]
      $inst swapMaster $twin
      incr tried
      set setup_after [worst_slack -max]
      if {[get_property $end_pin slack_min] > $end_before && [worst_slack -min] >= $hold_before
          && [total_negative_slack -min] >= $hold_total_before
          && ($setup_after >= $setup_before || $setup_after >= $setup_target)} {
        incr round_kept
        break
      }
      $inst swapMaster $master
    }
  }
  incr kept $round_kept
  puts [format "eco: hold round %d, %d endpoints under %s ps, %d swaps kept, hold %.1f ps after" \
    $round [llength $ends] $hold_target $round_kept [worst_slack -min]]
  if {$round_kept == 0} {
    break
  }
}
puts "eco: $kept hold swaps kept of $tried tried"

puts "eco: after hold swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

source $::env(PROJECT_ROOT)/flow/eco_route.tcl
