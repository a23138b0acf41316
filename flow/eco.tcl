# ROUTED PARASITICS
# The ECO runs on the detailed route before fill, with parasitics extracted from its wires. The
# extraction runs in a process of its own on the saved route, because a database written after
# extraction failed sign-off's routing check with 7,582 M2 minimum-area markers where the router
# had left none (run route-tile-4).
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
exec env ECO_ODB=$::env(RESULTS_DIR)/5_2_route.odb ECO_SPEF=$spef \
  $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 $::env(PROJECT_ROOT)/flow/eco_extract.tcl >@ stdout
read_spef $spef

set block [ord::get_db_block]
set db [ord::get_db]

proc slvt_cell_count {} {
  set count 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr count
    }
  }
  return [list $count $total]
}

# The SLVT cell of the same function and drive, when its outline and pins are the same
proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t)_(R|L)$} [$master getName] -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_SL]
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

proc swap_to_slvt {inst} {
  set twin [slvt_twin [$inst getMaster]]
  if {$twin eq ""} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

proc driver_instance {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
  return ""
}

puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# SLEW
# A driver whose net breaks the slew limit takes its SLVT twin, which drives about a fifth
# harder in the same outline. Drivers with no twin are listed and left.
set violations [sta::max_slew_violation_count]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set swapped 0
set left {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
    continue
  }
  set inst [driver_instance $pin]
  if {$inst eq "" || ![swap_to_slvt $inst]} {
    lappend left $pin
  } else {
    incr swapped
  }
}
if {$swapped + [llength $left] != $violations} {
  utl::warn FLW 940 "eco: [expr {$swapped + [llength $left]}] slew violators read from the report, $violations counted"
}
puts "eco: $swapped slew drivers swapped to SLVT, [llength [lsort -unique $left]] violating pins with no swap"
foreach pin [lsort -unique $left] {
  puts "eco:   no swap for $pin"
}

# SETUP
# Every cell on a failing setup path takes its SLVT twin, for up to five rounds, while the
# SLVT share of the cells stays under 24%.
for {set round 1} {$round <= 5} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  lassign [slvt_cell_count] slvt total
  if {$slvt > 0.24 * $total} {
    puts "eco: SLVT share at [format %.1f [expr {100.0 * $slvt / $total}]]%, no more swaps"
    break
  }
  set swapped 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      incr swapped [swap_to_slvt [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    }
  }
  puts "eco: round $round, [llength $ends] failing endpoints, $swapped cells swapped to SLVT"
  if {$swapped == 0} {
    break
  }
}

lassign [slvt_cell_count] slvt total
puts [format "eco: SLVT %d of %d cells, %.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
puts "eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
file delete $spef
