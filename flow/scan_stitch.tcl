set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CHAIN PLAN
# The constraints name the clock of each chain and the port of each clock.
set sdc_file [open $::env(STOWAGE_SDC)]
set sdc [read $sdc_file]
close $sdc_file
regexp {set scan_chain_clocks \{([^\}]*)\}} $sdc -> chain_clocks
set clock_of_port {}
foreach {line clock port} [regexp -all -inline {create_clock -name (\S+) [^\n]*\[get_ports (\S+)\]} $sdc] {
  dict set clock_of_port $port $clock
}

proc clock_source {iterm clock_of_port} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [dict get $clock_of_port [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match {BUF*} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}

# The nearest clock gate above a clock pin, or the port's clock name for an ungated one.
proc clock_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A tie cell left without a load goes with its net.
proc release {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL"} {
    return
  }
  set left [$net getITerms]
  if {[llength $left] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex $left 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# SCAN ELEMENTS
# An element is a scan flop, a synchronizer pair, or a chain of a hardened tile. A synchronizer's
# first stage feeds only its second stage, so the pair is stitched as one element whose second
# stage shifts from the first stage's own data net.
proc flop_after {net depth} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [$load getMTerm] eq "NULL"} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      return $inst
    }
    if {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [flop_after [$output getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set first_stages {}
set second_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *first_stage* [$inst getName]]} {
    set second [flop_after [[$inst findITerm QN] getNet] 2]
    if {$second ne ""} {
      dict set second_of $inst $second
    }
    lappend first_stages $inst
  }
}
set seconds [dict values $second_of]
set unpaired [expr {[llength $first_stages] - [dict size $second_of]}]
if {$unpaired > 0} {
  utl::warn FLW 901 "scan: $unpaired synchronizer first stages drive no scan flop directly"
}

# A tile's chain weighs as many flops as the tile's own chain report lists for it.
proc block_chain_lengths {master_name} {
  set path $::env(TILE_VIEWS)/${master_name}_scan_chains.txt
  if {![file exists $path]} {
    utl::error FLW 903 "scan: no chain report $path for $master_name"
  }
  set lengths {}
  set report_file [open $path]
  foreach line [split [read $report_file] "\n"] {
    if {[regexp {^chain (\d+)} $line -> chain]} {
      dict set lengths $chain 0
    } elseif {[string trim $line] ne ""} {
      dict incr lengths $chain
    }
  }
  close $report_file
  return $lengths
}

set elements {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
    set clock [clock_source [$inst findITerm clk] $clock_of_port]
    set lengths [block_chain_lengths $name]
    set bits [regexp -all {scan_in\[} [join [lmap m [$master getMTerms] {$m getName}]]]
    for {set chain 0} {$chain < $bits} {incr chain} {
      lappend elements [list $clock [$inst getLocation] [$inst findITerm "scan_in\[$chain\]"] [$inst findITerm "scan_out\[$chain\]"] [dict get $lengths $chain] [$inst getName]]
    }
    continue
  }
  if {![string match SDFH* $name] || $inst in $seconds} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK] $clock_of_port]
  set group [clock_group [$inst findITerm CLK]]
  if {[dict exists $second_of $inst]} {
    set second [dict get $second_of $inst]
    [$second findITerm SI] connect [[$second findITerm D] getNet]
    lappend elements [list $clock [$inst getLocation] [$inst findITerm SI] [$second findITerm QN] 2 $group]
  } else {
    lappend elements [list $clock [$inst getLocation] [$inst findITerm SI] [$inst findITerm QN] 1 $group]
  }
}

# CHAIN ORDER
# Elements are grouped by the clock gate above them, since a link between two gated subtrees
# carries their skew into a hold check and the first trees needed about 5,000 hold buffers for
# such links. Groups follow each other in 10 um bands by their centre, snaking east and west, and
# so do the elements inside a group. Each domain's sequence is then cut into its chains.
set band [expr {10 * $dbu}]
proc snake_key {x y band} {
  set row [expr {$y / $band}]
  return [expr {$row * 100000000 + (($row % 2) ? -$x : $x)}]
}

proc wire_length {ordered} {
  set length 0
  set last ""
  foreach element $ordered {
    set location [lindex $element 1]
    if {$last ne ""} {
      set length [expr {$length + abs([lindex $location 0] - [lindex $last 0]) + abs([lindex $location 1] - [lindex $last 1])}]
    }
    set last $location
  }
  return $length
}

proc order_elements {members band} {
  set groups {}
  foreach element $members {
    dict lappend groups [lindex $element 5] $element
  }
  set keyed_groups {}
  dict for {group grouped} $groups {
    set x 0
    set y 0
    foreach element $grouped {
      incr x [lindex $element 1 0]
      incr y [lindex $element 1 1]
    }
    set count [llength $grouped]
    set keyed [lmap element $grouped {list [snake_key {*}[lindex $element 1] $band] $element}]
    set inside [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    lappend keyed_groups [list [snake_key [expr {$x / $count}] [expr {$y / $count}] $band] $inside]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed_groups] {
    lappend ordered {*}[lindex $pair 1]
  }
  return [list $ordered [dict size $groups]]
}

# CHAIN ENDS
# Every chain begins and ends on a flop of this level beside its ports. A chain that began in a
# tile had its scan_in wire cross the die inside one core cycle, and missed setup by 219 ps at SS.
proc port_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_flop {elements clock point taken} {
  set best -1
  set best_distance inf
  set index 0
  foreach element $elements {
    lassign $element element_clock location - - size
    if {$element_clock eq $clock && $size == 1 && $index ni $taken} {
      set distance [expr {abs([lindex $location 0] - [lindex $point 0]) + abs([lindex $location 1] - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 904 "scan: no flop on $clock left for a chain end"
  }
  return $best
}

set taken {}
set chain_heads {}
set chain_tails {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set head [nearest_flop $elements $clock [port_centre $block "scan_in\[$chain\]"] $taken]
  lappend taken $head
  set tail [nearest_flop $elements $clock [port_centre $block "scan_out\[$chain\]"] $taken]
  lappend taken $tail
  dict set chain_heads $chain [lindex $elements $head]
  dict set chain_tails $chain [lindex $elements $tail]
}
set index 0
set inner {}
foreach element $elements {
  if {$index ni $taken} {
    lappend inner $element
  }
  incr index
}

set port_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set core [$block getCoreArea]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain_count [llength $chain_clocks]
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all $chain_clocks $clock]
  set members [lsearch -all -inline -index 0 $inner $clock]
  lassign [order_elements $members $band] ordered group_count
  set plain [lmap pair [lsort -integer -index 0 [lmap element $members {list [snake_key {*}[lindex $element 1] $band] $element}]] {lindex $pair 1}]
  puts [format "scan: %s has %d clock groups, %.0f um of links in gate order against %.0f um in plain bands" \
    $clock $group_count [expr {double([wire_length $ordered]) / $dbu}] [expr {double([wire_length $plain]) / $dbu}]]
  # The sequence is cut into the domain's chains by even counts of flops. A tile's chain is one
  # element, so where tiles are in the sequence an even cut could leave one chain 1,400 flops
  # longer than the next. There each chain is filled up to the shortest feasible longest chain,
  # which is found by bisection.
  set sizes [lmap element $ordered {lindex $element 4}]
  set with_tiles [expr {[tcl::mathfunc::max {*}$sizes] > 2}]
  set per_chain [expr {double([tcl::mathop::+ {*}$sizes]) / [llength $chains]}]
  set counted 0
  set low [tcl::mathfunc::max {*}$sizes]
  set high [tcl::mathop::+ {*}$sizes]
  while {$low < $high} {
    set trial [expr {($low + $high) / 2}]
    set needed 1
    set filled 0
    foreach size $sizes {
      if {$filled + $size > $trial} {
        incr needed
        set filled 0
      }
      incr filled $size
    }
    if {$needed <= [llength $chains]} {
      set high $trial
    } else {
      set low [expr {$trial + 1}]
    }
  }
  set longest $low
  set position 0
  foreach chain $chains {
    # The scan input port had no load during port buffering, so it gets its buffer here, and the
    # chain's first flop never meets the port straight (scan_in[5] did in trial clock-trunk-1).
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    set pin_x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set pin_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block "scan_in_net_$chain"]
    [$buffer findITerm Y] connect $previous
    set length 0
    set filled 0
    set limit [expr {round($per_chain * ([lsearch $chains $chain] + 1))}]
    set last [expr {$chain == [lindex $chains end]}]
    puts $report "chain $chain $clock"
    set segment [list [dict get $chain_heads $chain]]
    while {$position < [llength $ordered]} {
      set element [lindex $ordered $position]
      if {!$last && $with_tiles && $filled + [lindex $element 4] > $longest} {
        break
      }
      if {!$last && !$with_tiles && $counted >= $limit} {
        break
      }
      lappend segment $element
      incr filled [lindex $element 4]
      incr counted [lindex $element 4]
      incr position
    }
    lappend segment [dict get $chain_tails $chain]
    set link 0
    foreach element $segment {
      lassign $element - - scan_input scan_output size
      release $scan_input
      $scan_input connect $previous
      set previous [net_of $scan_output "scan_net_${chain}_$link"]
      puts $report "  [[$scan_input getInst] getName] [[$scan_input getMTerm] getName]"
      incr length $size
      incr link
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }

    # The port buffers of global placement are already in, and this port was tied then, so the
    # chain's last flop gets an output buffer of its own at the port.
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set pin_x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set pin_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    puts "scan: chain $chain on $clock, $length flops"
  }
}
close $report

set missing [lsearch -all -inline -index 0 $elements unknown]
if {[llength $missing] > 0} {
  utl::error FLW 902 "scan: [llength $missing] scan elements have no clock from a port"
}

# SUPPLIES
# The port buffers that global placement added join the supply nets here.
global_connect
