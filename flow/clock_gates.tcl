set block [ord::get_db_block]
set db [ord::get_db]

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_sinks {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# ONE GATING LEVEL
# A gate behind another gate moves up to the parent's clock, with the two enables joined in an
# AND2. The function is the same, and a tree with one gate level is one gate and three buffers
# shorter than the nested one (337 against 258 ps at SS in the tile, placed parasitics). Parents
# are merged before their children, so that a child takes the parent's joined enable.
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set merged 0
set pending 1
while {$pending} {
  set pending 0
  foreach gate [$block getInsts] {
    if {![is_gate $gate]} {
      continue
    }
    set parent [driver_of [[$gate findITerm CLK] getNet]]
    if {$parent eq "" || ![is_gate $parent]} {
      continue
    }
    set grandparent [driver_of [[$parent findITerm CLK] getNet]]
    if {$grandparent ne "" && [is_gate $grandparent]} {
      set pending 1
      continue
    }
    set name [$gate getName]
    set join [odb::dbInst_create $block $and_master ${name}_enable_join]
    set joined [odb::dbNet_create $block ${name}_joined_enable]
    [$join findITerm A] connect [[$parent findITerm ENA] getNet]
    [$join findITerm B] connect [[$gate findITerm ENA] getNet]
    [$join findITerm Y] connect $joined
    [$gate findITerm ENA] disconnect
    [$gate findITerm ENA] connect $joined
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$parent findITerm CLK] getNet]
    lassign [$gate getLocation] x y
    $join setLocation $x $y
    $join setPlacementStatus PLACED
    incr merged
  }
}
puts "clock: $merged nested clock gates moved to their parent's clock"

# LOCAL GATES
# A gate drives its registers without a tree under it. Each gate with more than GATE_SINKS_MAX
# sinks is cloned, and the sinks are shared among the clones by k-means on their placed
# locations, so every clone sits among at most about GATE_SINKS sinks. Where GATE_SPREAD_MAX is
# set, clones are added until no clone's sinks spread over more than that many microns (half
# the perimeter of their bounding box), because a gate of the top reaches SRAM clock pins 130 um
# apart. The tree builder then builds one tree per clock, down to the gates and the ungated
# registers.
proc share_sinks {points groups} {
  set count [llength $points]

  # Seeds spread along x, then twelve rounds of assignment and centring
  set by_x [lsort -integer -index 0 $points]
  set centres {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend centres [lindex $by_x [expr {int(($group + 0.5) * $count / $groups)}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set assignment {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set group 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
        incr group
      }
      lappend assignment $best
    }
    set sum_x [lrepeat $groups 0]
    set sum_y [lrepeat $groups 0]
    set members [lrepeat $groups 0]
    foreach point $points group $assignment {
      lset sum_x $group [expr {[lindex $sum_x $group] + [lindex $point 0]}]
      lset sum_y $group [expr {[lindex $sum_y $group] + [lindex $point 1]}]
      lset members $group [expr {[lindex $members $group] + 1}]
    }
    for {set group 0} {$group < $groups} {incr group} {
      if {[lindex $members $group] > 0} {
        set size [lindex $members $group]
        lset centres $group [list [expr {[lindex $sum_x $group] / $size}] [expr {[lindex $sum_y $group] / $size}]]
      }
    }
  }
  return [list $assignment $centres $members]
}

proc widest_group {points assignment} {
  set boxes {}
  foreach point $points group $assignment {
    lassign $point x y
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      dict set boxes $group [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
      dict set boxes $group [list $x $y $x $y]
    }
  }
  set widest 0
  dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    set widest [expr {max($widest, $x1 - $x0 + $y1 - $y0)}]
  }
  return $widest
}

set group_size $::env(GATE_SINKS)
set split_above $::env(GATE_SINKS_MAX)
set spread_limit 0
if {[info exists ::env(GATE_SPREAD_MAX)]} {
  set spread_limit [expr {$::env(GATE_SPREAD_MAX) * [$block getDbUnitsPerMicron]}]
}
set move_min [expr {$::env(GATE_MOVE_MIN) * [$block getDbUnitsPerMicron]}]
set clones 0
set centred 0
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set sinks [clock_sinks $gate]
  set count [llength $sinks]
  set points {}
  foreach iterm $sinks {
    lappend points [lrange [$iterm getAvgXY] 1 2]
  }
  set groups 1
  set assignment [lrepeat $count 0]
  set members [list $count]
  set centres [list [lindex $points 0]]
  if {$count > $split_above} {
    set groups [expr {int(ceil($count / double($group_size)))}]
    lassign [share_sinks $points $groups] assignment centres members
  }
  while {$spread_limit > 0 && $groups < $count && [widest_group $points $assignment] > $spread_limit} {
    incr groups
    lassign [share_sinks $points $groups] assignment centres members
  }

  # K-means can leave one group far over the others (a tile gate of 55 sinks among groups of 16
  # to 30 came 33 ps after its CLK against 20 ps for the rest, release-4), so every group over
  # GATE_SINKS_MAX is shared out again on its own.
  set split 1
  while {$split} {
    set split 0
    for {set group 0} {$group < $groups} {incr group} {
      set size [lindex $members $group]
      if {$size <= $split_above} {
        continue
      }
      set indices {}
      set subset {}
      for {set index 0} {$index < $count} {incr index} {
        if {[lindex $assignment $index] == $group} {
          lappend indices $index
          lappend subset [lindex $points $index]
        }
      }
      set parts [expr {int(ceil($size / double($group_size)))}]
      lassign [share_sinks $subset $parts] sub_assignment sub_centres sub_members
      if {[llength [lsearch -all -exact $sub_members 0]] == $parts - 1} {
        continue
      }
      set first [lsearch -not -exact $sub_members 0]
      if {$first > 0} {
        set sub_assignment [lmap part $sub_assignment {expr {$part == 0 ? $first : ($part == $first ? 0 : $part)}}]
        set swap [lindex $sub_centres 0]
        lset sub_centres 0 [lindex $sub_centres $first]
        lset sub_centres $first $swap
        set swap [lindex $sub_members 0]
        lset sub_members 0 [lindex $sub_members $first]
        lset sub_members $first $swap
      }
      foreach index $indices part $sub_assignment {
        if {$part > 0} {
          lset assignment $index [expr {$groups + $part - 1}]
        }
      }
      lset centres $group [lindex $sub_centres 0]
      lset members $group [lindex $sub_members 0]
      lappend centres {*}[lrange $sub_centres 1 end]
      lappend members {*}[lrange $sub_members 1 end]
      incr groups [expr {$parts - 1}]
      set split 1
    }
  }
  # A gate that keeps all its sinks goes to their mean when it lies farther than GATE_MOVE_MIN
  # from it. Global placement left one ring gate of the top 36 um from its 24 registers, and its
  # net missed the clock slew limit (release-10). Moving every such gate, however close, put the
  # tile's register-bank gates around its clock root, and its IR drop rose from 0.39% to 0.55%
  # there (release-11).
  if {$groups == 1} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$count > 0} {
      set mean_x [expr {int($sum_x / $count)}]
      set mean_y [expr {int($sum_y / $count)}]
      lassign [$gate getLocation] gate_x gate_y
      if {abs($gate_x - $mean_x) + abs($gate_y - $mean_y) > $move_min} {
        $gate setLocation $mean_x $mean_y
        incr centred
      }
    }
    continue
  }

  # Clone 0 is the gate itself
  set name [$gate getName]
  for {set group 0} {$group < $groups} {incr group} {
    if {[lindex $members $group] == 0} {
      continue
    }
    lassign [lindex $centres $group] x y
    if {$group == 0} {
      $gate setLocation [expr {int($x)}] [expr {int($y)}]
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone$group]
    set output [odb::dbNet_create $block ${name}_clone${group}_clock]
    $output setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $output
    foreach iterm $sinks member $assignment {
      if {$member == $group} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock: $clones clock gate clones, $centred gates moved to their sinks"

# GATE SIZE
# Synthesis and the wrapper use ICGx1, which has a 250 ps slew on 24 registers. Every gate
# becomes the SLVT ICGx8DC, which drives them at about 50 ps at SS.
set strong_gate [$db findMaster $::env(CLOCK_GATE_CELL)]
set largest 0
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    $inst swapMaster $strong_gate
    set largest [expr {max($largest, [llength [clock_sinks $inst]])}]
  }
}
puts "clock: every clock gate is $::env(CLOCK_GATE_CELL), largest load $largest sinks"
