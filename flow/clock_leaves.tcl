# LATE LEAVES
# The tree builder can hang a leaf far from its branch point through repeaters of the net repair,
# and such a leaf comes 30 ps or more after the others (cts-top-2). Every clk_core leaf buffer
# whose input arrives more than LEAF_LATE_MARGIN after the median of its tree takes its input
# from the nearest leaf net that is on time, of either tree, and the repeaters it leaves behind
# are removed.
#
# Leaves that drive clock gates take GATED_LEAF_LATE_MARGIN instead, with donors within
# LEAF_DONOR_REACH. A gate's registers come one gate delay after the leaf, and 16 registers behind
# one gate of the converter receive came at 335 to 340 ps routed, on a gated leaf that the flow read
# 12.7 ps after the median (sram-tree-1). A 10 ps margin for every leaf took donors over 100 um
# away and made those leaves later than before (clock-leaves-1), and register leaves keep the
# nearest donor at any distance, since two of them stayed 50 ps late when the reach applied to them
# too (release-5, stopped).
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(clk_core_entry\S*)$} [$inst getName] -> tree]} {
    continue
  }
  set input [get_pins [$inst getName]/A]
  lassign [$inst getLocation] x y
  dict lappend arrivals $tree [clock_arrival $input]
  lappend leaves [list $inst $tree [clock_arrival $input] $x $y]
}
set margin $::env(LEAF_LATE_MARGIN)
set gated_margin $::env(GATED_LEAF_LATE_MARGIN)
set donor_reach [expr {$::env(LEAF_DONOR_REACH) * [$block getDbUnitsPerMicron]}]
set medians [dict map {tree times} $arrivals {
  lindex [lsort -real $times] [expr {[llength $times] / 2}]
}]

# Late leaves, and the nets of the others as donors
set late {}
foreach leaf $leaves {
  lassign $leaf inst tree arrival x y
  set leaf_margin $margin
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal] && [string match ICG* [[[$sink getInst] getMaster] getName]]} {
      set leaf_margin $gated_margin
    }
  }
  if {$arrival - [dict get $medians $tree] > $leaf_margin} {
    lappend late [linsert $leaf end $leaf_margin]
  }
}
set moved 0
set late_insts [lmap leaf $late {lindex $leaf 0}]
foreach leaf $late {
  lassign $leaf inst tree arrival x y leaf_margin
  set best ""
  set best_distance inf
  foreach donor $leaves {
    lassign $donor donor_inst - donor_arrival donor_x donor_y
    set net [[$donor_inst findITerm A] getNet]
    if {$donor_inst in $late_insts || $net eq [[$inst findITerm A] getNet] \
        || $donor_arrival > [dict get $medians $tree] + $leaf_margin / 2.0} {
      continue
    }
    set distance [expr {abs($donor_x - $x) + abs($donor_y - $y)}]
    if {($leaf_margin == $margin || $distance <= $donor_reach) && $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_arrival $donor_arrival
    }
  }
  if {$best eq ""} {
    puts [format "clock: leaf %s at %.1f ps has no on-time donor within %s um" [$inst getName] $arrival $::env(LEAF_DONOR_REACH)]
    continue
  }
  set input [$inst findITerm A]
  set old [$input getNet]
  set old_name [$old getName]
  $input disconnect

  # A donor on an earlier tree feeds the leaf through one buffer beside it.
  if {$best_arrival < [dict get $medians $tree] - $leaf_margin / 2.0} {
    set buffer [odb::dbInst_create $block [$inst getMaster] clock_leaf_delay_$moved]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_leaf_delay_${moved}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    set best $net
  }
  $input connect $best
  incr moved

  # The repeaters that fed only this leaf go with it.
  while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [lindex [$old getITerms] 0]
    set repeater [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$repeater getMaster] getName]]} {
      break
    }
    set upstream [[$repeater findITerm A] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $old
    set old $upstream
  }
  puts [format "clock: leaf %s at %.1f ps moved from %s to %s, %.0f um away" [$inst getName] $arrival $old_name [$best getName] [expr {$best_distance / 1000.0}]]
}
puts [format "clock: %d late leaves moved, median leaf inputs %s" $moved $medians]

# FAR SINKS
# The tree builder can give a leaf a few scattered sinks, and one leaf that spanned 97 um drove six
# registers over the 60 ps clock slew limit at TT (release-3). Its neighbours each hold the full
# CTS_CLUSTER_SIZE, so the sinks further than LEAF_SINK_REACH from their leaf buffer get a leaf
# buffer of their own instead, one for each group within that reach of each other. The new buffer
# is a sibling of the on-time leaf nearest to the group, on that leaf's input net, because a
# sibling of the old leaf put one register 97 um from its buffer's input net and 6 ps over the
# 335 ps planned for every sink (sram-tree-1).
#
# Clock gates count as sinks here. A gate 72 um from its leaf put its 17 registers at up to
# 334.9 ps, 20 ps after any other top register (release-11). A gate or register that the tree
# hung on a branch buffer above the leaves is treated the same way, because one gate there put
# its four registers at 243.5 ps, 13 ps before every other sink (release-11). So are the sinks of
# a late leaf, which keeps its place when its input moves: one register 83 um from such a leaf
# came 11 ps after every other top register at the tree (release-12, stopped).
set reach [expr {round($::env(LEAF_SINK_REACH) * [$block getDbUnitsPerMicron])}]
proc clock_sinks_of {net} {
  set sinks {}
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
      lappend sinks $sink
    }
  }
  return $sinks
}
set far_sinks {}
foreach leaf $leaves {
  lassign $leaf inst tree arrival x y
  foreach sink [clock_sinks_of [[$inst findITerm Y] getNet]] {
    lassign [$sink getAvgXY] - sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) > $reach} {
      dict lappend far_sinks $tree [list $sink $sink_x $sink_y]
    }
  }
}
set far [llength [concat {*}[dict values $far_sinks]]]
set branch 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_\d+_\d+_\S*?(clk_core_entry\S*)$} [$inst getName] -> tree]} {
    continue
  }
  foreach sink [clock_sinks_of [[$inst findITerm Y] getNet]] {
    lassign [$sink getAvgXY] - sink_x sink_y
    dict lappend far_sinks $tree [list $sink $sink_x $sink_y]
    incr branch
  }
}

set split 0
dict for {tree tree_sinks} $far_sinks {
  while {[llength $tree_sinks] > 0} {
    lassign [lindex $tree_sinks 0] - seed_x seed_y
    set group {}
    set rest {}
    foreach entry $tree_sinks {
      lassign $entry sink sink_x sink_y
      if {abs($sink_x - $seed_x) + abs($sink_y - $seed_y) <= $reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set tree_sinks $rest
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set sibling ""
    set sibling_distance inf
    foreach other $leaves {
      lassign $other other_inst other_tree - other_x other_y
      if {$other_tree ne $tree || $other_inst in $late_insts} {
        continue
      }
      set distance [expr {abs($other_x - $centre_x) + abs($other_y - $centre_y)}]
      if {$distance < $sibling_distance} {
        set sibling $other_inst
        set sibling_distance $distance
      }
    }
    if {$sibling eq ""} {
      utl::error FLW 922 "clock: no on-time leaf of $tree for [llength $group] far sinks"
    }
    set buffer [odb::dbInst_create $block [$sibling getMaster] clock_leaf_split_$split]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_leaf_split_${split}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach entry $group {
      set sink [lindex $entry 0]
      $sink disconnect
      $sink connect $net
    }
    incr split
  }
}
puts "clock: $far sinks beyond $::env(LEAF_SINK_REACH) um of their leaf buffer and $branch on branch buffers, given $split leaf buffers of their own"
