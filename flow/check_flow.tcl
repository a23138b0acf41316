source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query in the constraints is checked pattern by pattern, in each mode.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::check_$query
  proc $query {args} [string map [list QUERY $query] {
    set patterns {}
    set options {}
    foreach arg $args {
      if {[string match -* $arg]} {
        lappend options $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    set found {}
    foreach pattern $patterns {
      set matched [::check_QUERY -quiet {*}$options $pattern]
      if {[llength $matched] == 0} {
        fail "constraints: QUERY $pattern matches nothing in [info script]"
      }
      lappend found {*}$matched
    }
    return $found
  }]
}
set level $::env(DESIGN_NAME)
foreach mode {shift func} {
  read_sdc $::env(CHECK_SDC_DIR)/${level}_$mode.sdc
}

# The flow's own constraints come last. They redefine the clocks and delays, but the func
# mode's case analysis has to be taken off by hand.
unset_case_analysis [get_ports scan_enable]
unset ::sdc_mode
read_sdc $::env(CHECK_SDC_DIR)/$level.sdc
foreach query $queries {
  rename $query ""
  rename ::check_$query $query
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    fail "timing: unconstrained endpoint $pin"
  }
}
if {[regexp {There (is|are) (\d+) unconstrained endpoint} $report -> - count]} {
  fail "timing: $count unconstrained endpoints"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro: $name is oriented [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: $name reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail "macro: [$inst getName] lies in a placement blockage"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Before detailed placement the cells sit off their rows, so there only the grid and the fixed
# instances are held to it. The supply nets of every cell are checked above at every stage.
set grid_options {}
if {[regexp {^(2_|3_[1-3]_)} [file tail $::env(CHECK_ODB)]]} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "supply: $net grid: $message"
  }
}

if {[llength $failures] > 0} {
  puts "FLOW CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "FLOW CHECK PASS"
