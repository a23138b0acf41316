set failures 0
set all_modes {func shift}
set all_corners {slow fast}

proc fail {message} {
  puts "$message FAIL"
  incr ::failures
}

foreach name {TIMING_OUT TIMING_TOP_NETLIST TIMING_TILE_NETLIST TIMING_TOP_PARASITICS TIMING_TILE_PARASITICS
              FLAT_SDC_FUNC FLAT_SDC_SHIFT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "inputs: $name is not set"
  }
}
if {$failures} {
  puts "FLAT FAIL"
  exit 1
}
set out $::env(TIMING_OUT)
set estimate [expr {[info exists ::env(TIMING_ESTIMATE)] && $::env(TIMING_ESTIMATE)}]

# Sign-off writes its parasitics as SS.spef and FF.spef.
proc input_files {corner} {
  set files [list $::env(TIMING_TILE_NETLIST) $::env(TIMING_TOP_NETLIST)]
  foreach level {TOP TILE} {
    if {$::env(TIMING_${level}_PARASITICS) ne "none"} {
      lappend files $::env(TIMING_${level}_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
    }
  }
  return $files
}

# ==============================================================================
# SESSIONS
# ==============================================================================
# Without FLAT_SESSION this script runs itself once for each mode and corner, in sessions of one
# corner each, and judges their logs. A session that crashes, times out or leaves out a result
# line fails.

if {![info exists ::env(FLAT_SESSION)]} {
  set modes [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : $all_modes}]
  set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : $all_corners}]
  file mkdir $out

  if {$estimate} {
    puts "inputs: an estimate with ideal clocks and with estimated parasitics or none, not a sign-off figure"
  }
  foreach level {TOP TILE} {
    puts "[string tolower $level] netlist $::env(TIMING_${level}_NETLIST), parasitics $::env(TIMING_${level}_PARASITICS)"
  }

  # INPUTS
  set missing {}
  foreach corner $corners {
    foreach file [input_files $corner] {
      if {![file isfile $file] && $file ni $missing} {
        lappend missing $file
      }
    }
  }
  foreach mode $modes {
    set sdc $::env(FLAT_SDC_[string toupper $mode])
    if {![file isfile $sdc]} {
      lappend missing $sdc
    }
  }
  foreach file $missing {
    fail "missing input: $file"
  }
  foreach {name items known} [list mode $modes $all_modes corner $corners $all_corners] {
    foreach item $items {
      if {$item ni $known} {
        fail "unknown $name $item"
      }
    }
  }
  if {$failures} {
    puts "FLAT FAIL"
    exit 1
  }

  # RUNS
  # Each session takes one thread, so the four run side by side on four.
  set timeout [expr {[info exists ::env(FLAT_TIMEOUT)] ? $::env(FLAT_TIMEOUT) : 1800}]
  set runs {}
  foreach mode $modes {
    foreach corner $corners {
      set log $out/${mode}_$corner.log
      set ::env(FLAT_SESSION) "$mode $corner"
      set command [list timeout $timeout [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script]]
      if {[catch {open "|$command >& $log" w} channel]} {
        fail "$mode $corner: cannot start a session: $channel"
        continue
      }
      lappend runs $mode $corner $log $channel
    }
  }
  unset ::env(FLAT_SESSION)

  foreach {mode corner log channel} $runs {
    set status 0
    if {[catch {close $channel} message options]} {
      set code [dict get $options -errorcode]
      set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : $code}]
    }
    set text ""
    if {[file isfile $log]} {
      set channel [open $log r]
      set text [read $channel]
      close $channel
    }
    set verdicts [regexp -all -inline -line "^SESSION $mode $corner (?:PASS|FAIL)$" $text]
    set results [regexp -all -inline -line {^(?:setup|hold) .* (?:PASS|FAIL)$} $text]
    puts ""
    puts "$mode $corner ($log)"
    foreach line [regexp -all -inline -line {^(?:(?:inputs|link|parasitics|constraints):|setup|hold|  worst) .*$} $text] {
      puts "  $line"
    }
    if {$status == 124} {
      fail "  session: timed out after $timeout s"
    } elseif {$status != 0 && $status != 1} {
      fail "  session: ended with status $status"
    }
    if {[llength $verdicts] != 1} {
      fail "  session: no verdict in the log"
    } elseif {[string match *FAIL $verdicts] || $status != 0} {
      incr failures
    }
    if {[llength $results] != 2} {
      fail "  session: [llength $results] of 2 slack results in the log"
    }
  }

  puts ""
  foreach {name items known} [list mode $modes $all_modes corner $corners $all_corners] {
    foreach item $known {
      if {$item ni $items} {
        fail "$name $item: not timed"
      }
    }
  }
  if {$estimate} {
    fail "estimate, not a sign-off figure:"
  }
  if {$failures} {
    puts "FLAT FAIL"
    exit 1
  }
  puts "FLAT PASS"
  exit 0
}

# ==============================================================================
# ONE MODE AND CORNER
# ==============================================================================

lassign $::env(FLAT_SESSION) mode corner
set report $out/${mode}_$corner
file mkdir $report
set_cmd_units -time ps -capacitance fF

proc session_end {} {
  lassign $::env(FLAT_SESSION) mode corner
  set verdict [expr {$::failures ? "FAIL" : "PASS"}]
  puts "SESSION $mode $corner $verdict"
  exit [expr {$::failures ? 1 : 0}]
}

# LIBERTY
# The fakeram views are typical only and serve both corners.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {L R SL} {
  foreach {group date suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz SEQ 220123 lib SIMPLE 211120 lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.$suffix
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "inputs: cannot read $library: $message"
    session_end
  }
}

# NETLISTS
# The tile's netlist is read first, so that the top links it into each tile instance in place of
# the tile's Liberty view, which is never read here.
foreach netlist [list $::env(TIMING_TILE_NETLIST) $::env(TIMING_TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    fail "inputs: cannot read $netlist: $message"
    session_end
  }
}
if {[catch {link_design stowage_dfe} message]} {
  fail "link: $message"
  session_end
}

set tiles {}
foreach index {0 1 2 3} {
  set name "tiles\[$index\].processor"
  set tile [get_cells -quiet $name]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne "processing_tile" || ![get_property $tile is_hierarchical]} {
    fail "link: $name is not a linked processing_tile"
  } elseif {[llength [get_cells -quiet $name/*]] == 0} {
    fail "link: $name is empty"
  } else {
    lappend tiles $name
  }
}

# A cell without a Liberty view is a black box. Taps and other physical cells with no connected
# pin can stay; any other one leaves paths out.
set physical 0
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $inst]] == 0} {
    incr physical
  } else {
    lappend black_boxes "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $black_boxes]} {
  fail "link: [llength $black_boxes] cells without a Liberty view, such as [lrange $black_boxes 0 4]"
} else {
  puts "link: stowage_dfe with [llength $tiles] tile netlists, $physical unconnected physical cells PASS"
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
if {$::env(TIMING_TOP_PARASITICS) ne "none"} {
  lappend spefs {} $::env(TIMING_TOP_PARASITICS)/$process.spef
}
if {$::env(TIMING_TILE_PARASITICS) ne "none"} {
  foreach tile $tiles {
    lappend spefs $tile $::env(TIMING_TILE_PARASITICS)/$process.spef
  }
}
foreach {path spef} $spefs {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$options $spef} message]} {
    fail "parasitics: cannot read $spef [string trim "$options"]: $message"
  }
}

if {[llength $spefs] == 0} {
  puts "parasitics: none read, wire loads only"
  if {!$estimate} {
    fail "parasitics: sign-off needs both levels' SPEF"
  }
} elseif {[llength $spefs] != 10 && !$estimate} {
  fail "parasitics: [expr {[llength $spefs] / 2}] of 5 SPEF reads"
} else {
  # OpenSTA reads a SPEF whose names match nothing without a warning, so every driver that has a
  # load must be annotated afterwards. The report lists each driver one space in, and a partially
  # annotated driver's missing loads two spaces in.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set dangling 0
  set unannotated {}
  set partial {}
  set unparsed {}
  set headers 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section unannotated
      incr headers
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set section partial
      incr headers
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      if {$section eq "unannotated" && [load_count $name] == 0} {
        incr dangling
      } else {
        lappend $section $name
      }
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
      continue
    } elseif {[string trim $line] ne ""} {
      lappend unparsed $line
    }
  }
  set read [expr {[llength $spefs] / 2}]
  if {[llength $unparsed]} {
    fail "parasitics: [llength $unparsed] unparsed annotation report lines, such as '[lindex $unparsed 0]'"
  }
  if {$headers != 2} {
    fail "parasitics: annotation report not understood"
  } elseif {[llength $unannotated] || [llength $partial]} {
    fail "parasitics: $read SPEF reads, [llength $unannotated] unannotated and [llength $partial] partially annotated drivers, such as [lrange [concat $unannotated $partial] 0 4]"
  } else {
    puts "parasitics: $read SPEF reads, every loaded driver annotated ($dangling drivers without a load) PASS"
  }
}

# CONSTRAINTS
# Only the top's constraints are read, since the tile's ports are internal nets here. Port delays
# count from the mean clock arrival once the tree is built.
set sdc $::env(FLAT_SDC_[string toupper $mode])
if {!$estimate} {
  set ::clock_tree_built 1
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every gated
# register unclocked in shift mode. SE is held at 0 for the timer instead, which keeps the same
# CLK to GCLK arcs, and the enable checks go because SE overrides ENA while shifting. This comes
# before the constraints, because their port delays count from the mean arrival over every
# register of a clock, and with the gated ones unclocked the mean in shift left out every register
# behind a clock gate, such as the input FIFO's storage.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {$mode eq "shift" && [llength $clock_gates]} {
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
  set_disable_timing -from CLK -to ENA $clock_gates
}

if {[catch {source $sdc} message]} {
  fail "constraints: $sdc: $message"
  session_end
}

# Reference registers of the port delays
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set arrival [mean_clock_arrival $clock]
    puts [format "constraints: %s port delays count from %s, mean arrival %.1f ps" $clock $label $arrival]
  }
}

# The fakeram views are typical only, so they carry 10% whatever the constraints set.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_*]

if {$estimate} {
  puts "constraints: $sdc, ideal clocks"
} else {
  set_propagated_clock [all_clocks]
  puts "constraints: $sdc, propagated clocks"
}
foreach clock [all_clocks] {
  puts [format "constraints: %s period %.1f ps" [get_full_name $clock] [get_property $clock period]]
}

# The timer warns once for each SE pin held against the propagated scan enable.
with_output_to_variable check_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set held 0
set problems {}
foreach line [split [string trim $check_text] "\n"] {
  if {[regexp {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin (\S+)/SE\.$} $line -> gate]
      && [string match ICG* [get_property [get_cells $gate] ref_name]] && $mode eq "shift"} {
    incr held
  } elseif {$line ne ""} {
    lappend problems $line
  }
}
if {$held} {
  puts "constraints: SE held at 0 on $held clock gates"
}
if {[llength $problems]} {
  foreach line [lrange $problems 0 9] {
    puts "constraints: $line"
  }
  fail "constraints: check_setup reports [llength $problems] lines of problems, the first ten above"
} else {
  puts "constraints: no unconstrained endpoint, unclocked register, loop or generated clock problem PASS"
}

# SLACK
proc slack_line {check side} {
  lassign $::env(FLAT_SESSION) mode corner
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1.0} {
    fail "$check $mode $corner: no constrained path"
    return
  }
  set wns [sta::time_sta_ui $worst]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  set verdict [expr {$wns >= 0.0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  puts [format "  worst %s: %s to %s, slack %.1f ps" $check \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d violating endpoints %s" $check $mode $corner $wns $tns $count $verdict]
}

report_checks -path_delay max -group_path_count 50 -format end > $report/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -format full_clock_expanded > $report/setup.rpt
report_checks -path_delay min -group_path_count 50 -format end > $report/hold_ends.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 -format full_clock_expanded > $report/hold.rpt
slack_line setup max
slack_line hold min
session_end
