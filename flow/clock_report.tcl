set failures 0

proc fail {message} {
  puts "$message FAIL"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "CLOCKS FAIL"
    exit 1
  }
  puts "CLOCKS PASS"
  exit 0
}

foreach name {TIMING_OUT TIMING_TOP_NETLIST TIMING_TILE_NETLIST TIMING_TOP_PARASITICS TIMING_TILE_PARASITICS
              CLOCK_SDC CLOCK_SCHEDULE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "inputs: $name is not set"
  }
}
if {$failures} {
  finish
}
set out $::env(TIMING_OUT)
file mkdir $out
set estimate [expr {[info exists ::env(TIMING_ESTIMATE)] && $::env(TIMING_ESTIMATE)}]
set clocks [expr {[info exists ::env(CLOCK_NAMES)] ? $::env(CLOCK_NAMES) : {clk_core clk_converter clk_baseband clk_ring}}]
set tile_alone [expr {$::env(TIMING_TOP_NETLIST) eq "none"}]
set_cmd_units -time ps -capacitance fF

# The specification's limits at SS, and the plan's 335 ps for every sink.
set insertion_limit 350.0
set sink_limit 335.0
set skew_limit 80.0
set offset_limit 120.0
set plan_window 15.0

if {$estimate} {
  puts "inputs: an estimate with estimated parasitics or none, not a sign-off figure"
}
if {$tile_alone} {
  puts "inputs: the tile alone, not a flat figure"
}
foreach level {TOP TILE} {
  puts "[string tolower $level] netlist $::env(TIMING_${level}_NETLIST), parasitics $::env(TIMING_${level}_PARASITICS)"
}

# INPUTS
set files [list $::env(TIMING_TILE_NETLIST) $::env(CLOCK_SDC) $::env(CLOCK_SCHEDULE)]
foreach level {TOP TILE} {
  if {$::env(TIMING_${level}_PARASITICS) ne "none"} {
    lappend files $::env(TIMING_${level}_PARASITICS)/SS.spef
  } elseif {!$estimate} {
    fail "inputs: [string tolower $level] parasitics are needed"
  }
}
if {!$tile_alone} {
  lappend files $::env(TIMING_TOP_NETLIST)
}
foreach file $files {
  if {![file isfile $file]} {
    fail "missing input: $file"
  }
}
if {$failures} {
  finish
}

# SKEW SCHEDULE
# Every row must parse. A pattern matches whole instance names, where * stands for any text and
# brackets are literal.
set channel [open $::env(CLOCK_SCHEDULE) r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set groups {}
if {[lindex $lines 0] ne "group\tpins\toffset_ps\tpath\treason"} {
  fail "schedule: header is not group, pins, offset_ps, path, reason"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  lassign $fields group pattern offset path reason
  if {[llength $fields] != 5 || "" in $fields} {
    fail "schedule: row '$line' does not have five filled columns"
  } elseif {![string is double -strict $offset]} {
    fail "schedule: $group offset '$offset' is not a number"
  } elseif {[dict exists $groups $group]} {
    fail "schedule: $group is listed twice"
  } else {
    set glob [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
    dict set groups $group [dict create pattern $pattern glob $glob offset $offset members {}]
  }
}
puts "schedule: $::env(CLOCK_SCHEDULE), [dict size $groups] groups"

# LIBERTY
# SS only. The fakeram views are typical only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group date suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz SEQ 220123 lib SIMPLE 211120 lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.$suffix
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "inputs: cannot read $library: $message"
    finish
  }
}

# NETLISTS
set netlists [list $::env(TIMING_TILE_NETLIST)]
set design processing_tile
set tiles {}
if {!$tile_alone} {
  lappend netlists $::env(TIMING_TOP_NETLIST)
  set design stowage_dfe
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail "inputs: cannot read $netlist: $message"
    finish
  }
}
if {[catch {link_design $design} message]} {
  fail "link: $message"
  finish
}
if {!$tile_alone} {
  foreach index {0 1 2 3} {
    set name "tiles\[$index\].processor"
    set tile [get_cells -quiet $name]
    if {[llength $tile] != 1 || ![get_property $tile is_hierarchical] || [llength [get_cells -quiet $name/*]] == 0} {
      fail "link: $name is not a linked processing_tile"
    } else {
      lappend tiles $name
    }
  }
}

# PARASITICS
# Loads on the net of a reported driver, a pin or a port, or -1 for a name that matches nothing.
proc load_count {name} {
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {$net in {"" NULL}} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return $loads
}

set spefs {}
if {$::env(TIMING_TOP_PARASITICS) ne "none" && !$tile_alone} {
  lappend spefs {} $::env(TIMING_TOP_PARASITICS)/SS.spef
}
if {$::env(TIMING_TILE_PARASITICS) ne "none"} {
  if {$tile_alone} {
    lappend spefs {} $::env(TIMING_TILE_PARASITICS)/SS.spef
  }
  foreach tile $tiles {
    lappend spefs $tile $::env(TIMING_TILE_PARASITICS)/SS.spef
  }
}
foreach {path spef} $spefs {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$options $spef} message]} {
    fail "parasitics: cannot read $spef: $message"
  }
}
# Every driver with a load must be annotated, since a SPEF whose names match nothing reads silently.
if {[llength $spefs]} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  set unparsed {}
  set headers 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr headers
    } elseif {[regexp {^  \S+$} $line]} {
      continue
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {[load_count $name] != 0} {
        lappend missing $name
      }
    } elseif {[string trim $line] ne ""} {
      lappend unparsed $line
    }
  }
  if {[llength $unparsed]} {
    fail "parasitics: [llength $unparsed] unparsed annotation report lines, such as '[lindex $unparsed 0]'"
  }
  if {$headers != 2} {
    fail "parasitics: annotation report not understood"
  } elseif {[llength $missing]} {
    fail "parasitics: [llength $missing] loaded drivers not annotated, such as [lrange $missing 0 4]"
  } else {
    puts "parasitics: [expr {[llength $spefs] / 2}] SPEF reads at the slow corner, every loaded driver annotated PASS"
  }
}

# CONSTRAINTS
# Port delays play no part in clock arrivals, so the constraints are read as before the tree,
# which saves the mean-arrival search for each port group.
if {[catch {source $::env(CLOCK_SDC)} message]} {
  fail "constraints: $::env(CLOCK_SDC): $message"
  finish
}
set_propagated_clock [all_clocks]
puts "constraints: $::env(CLOCK_SDC), propagated clocks"
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "constraints: no clock $clock"
  }
}

# SINKS
# Register clock pins and the fakeram clk pins. Clock gates are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram_*" *]
set macro_pins [get_pins -quiet -of_objects $macros -filter "lib_pin_name == clk"]
foreach pin $macro_pins {
  dict set sinks [get_full_name $pin] $pin
}
puts "sinks: [dict size $sinks] clock pins, [llength $macro_pins] of them on SRAMs"

# The active edge of a sink is that of its clock-to-output arc, and rising without one.
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set edge_name rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge_name [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge_name
}

# Arrival of each clock at a pin, midway between early and late, counted from the clock's edge
# at its source, so that the 5% derates cancel.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
      dict lappend found $clock $time
    }
    $paths finish
  }
  return [dict map {clock times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
  }]
}

# Arrivals exist only once the timing is updated.
sta::worst_slack_cmd max
set table [open $out/arrivals.tsv w]
puts $table "clock\tpin\tarrival_ps"
set unclocked {}
set by_clock {}
dict for {name pin} $sinks {
  set found [arrivals $pin]
  if {![dict size $found]} {
    lappend unclocked $name
    continue
  }
  dict for {clock time} $found {
    dict lappend by_clock $clock [list $name $time]
    puts $table [format "%s\t%s\t%.1f" $clock $name $time]
  }
}
close $table
if {[llength $unclocked]} {
  fail "sinks: [llength $unclocked] reached by no propagated clock, such as [lrange $unclocked 0 4]"
}

# GROUPS
set scheduled {}
dict for {group entry} $groups {
  set members {}
  dict for {clock entries} $by_clock {
    foreach item $entries {
      lassign $item name time
      if {[string match [dict get $entry glob] [string range $name 0 [string last / $name]-1]]} {
        lappend members [list $clock $name $time]
      }
    }
  }
  dict set groups $group members $members
  foreach member $members {
    set pin [lindex $member 1]
    if {[dict exists $scheduled $pin]} {
      fail "schedule: $pin is in both [dict get $scheduled $pin] and $group"
    }
    dict set scheduled $pin $group
  }
}

# CLOCKS
puts ""
puts [format "%-14s %7s %9s %9s %9s %9s %9s" clock sinks "min ps" "max ps" "mean ps" "skew ps" "spread ps"]
set means {}
set summary {}
foreach clock $clocks {
  if {![dict exists $by_clock $clock]} {
    fail "$clock: reaches no sink"
    continue
  }
  set times {}
  set free {}
  foreach item [dict get $by_clock $clock] {
    lassign $item name time
    lappend times $time
    if {![dict exists $scheduled $name]} {
      lappend free $time
    }
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  set skew [expr {[llength $free] ? [tcl::mathfunc::max {*}$free] - [tcl::mathfunc::min {*}$free] : 0.0}]
  puts [format "%-14s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $least $most $mean $skew [expr {$most - $least}]]
  dict set summary $clock [list $least $most $mean $skew [llength $free]]
}
puts ""
dict for {clock figures} $summary {
  lassign $figures least most mean skew free
  set late 0
  foreach item [dict get $by_clock $clock] {
    if {[lindex $item 1] > $sink_limit} {
      incr late
    }
  }
  set verdict [expr {$late == 0 && $most <= $insertion_limit ? "PASS" : "FAIL"}]
  puts [format "%s insertion: max %.1f ps, %d sinks over %.0f ps (limit %.0f ps) %s" \
    $clock $most $late $sink_limit $insertion_limit $verdict]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "%s skew: %.1f ps over %d unscheduled sinks (limit %.0f ps) %s" $clock $skew $free $skew_limit $verdict]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
foreach clock [dict keys $by_clock] {
  if {$clock ni $clocks} {
    puts "$clock: [llength [dict get $by_clock $clock]] sinks, not judged"
  }
}

# PLAN
# Each member's arrival less its clock's mean must lie within the window around the planned offset.
dict for {group entry} $groups {
  set offset [dict get $entry offset]
  set members [dict get $entry members]
  set members_clocks [lsort -unique [lmap member $members {lindex $member 0}]]
  if {![llength $members]} {
    fail "group $group: [dict get $entry pattern] matches no clock sink"
    continue
  }
  if {$members_clocks ne "clk_core" || ![dict exists $means clk_core]} {
    fail "group $group: on $members_clocks, only measured clk_core sinks can be scheduled"
    continue
  }
  if {abs($offset) > $offset_limit} {
    fail [format "group %s: planned offset %+.1f ps is over the limit of %.0f ps" $group $offset $offset_limit]
  }
  set mean [dict get $means clk_core]
  set deltas [lmap member $members {expr {[lindex $member 2] - $mean}}]
  set least [tcl::mathfunc::min {*}$deltas]
  set most [tcl::mathfunc::max {*}$deltas]
  set outside 0
  foreach delta $deltas {
    if {abs($delta - $offset) > $plan_window} {
      incr outside
    }
  }
  set verdict [expr {$outside ? "FAIL" : "PASS"}]
  puts [format "group %s: %d pins, planned %+.1f ps, measured %+.1f to %+.1f ps from the mean, %d outside %.0f ps %s" \
    $group [llength $members] $offset $least $most $outside $plan_window $verdict]
  if {$outside} {
    incr failures
  }
}

puts ""
puts "arrivals: $out/arrivals.tsv"
if {$estimate} {
  fail "estimate, not a sign-off figure:"
}
if {$tile_alone} {
  fail "the tile alone, not a flat figure:"
}
finish
