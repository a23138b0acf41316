set block [ord::get_db_block]

proc root_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# SRAM CLOCK PINS
# Each SRAM takes the leaf net of the nearest register on its own clock.
foreach entry $::sram_clocks {
  lassign $entry name root_name
  set sram [$block findInst $name]
  lassign [[$sram findITerm clk] getAvgXY] - sram_x sram_y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance && [[root_net $leaf] getName] eq $root_name} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 920 "clock: no register on $root_name for $name"
  }
  [$sram findITerm clk] connect $best
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(STOWAGE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
