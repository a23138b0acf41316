source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCKS
# The view is timed from the functional clocks alone, as the level's constraints name them.
# Uncertainty, derates and the ports' driving cells are left out, because the level above applies
# its own to every arc and write_timing_model would otherwise count them twice. The functional
# clocks come last in the constraints, so the last period given for a clock is the one kept.
set sdc_file [open $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).sdc]
set clocks {}
foreach {line name period port} [regexp -all -inline {create_clock -name (\S+)\s+-period (\S+)\s+\[get_ports (\S+)\]} [read $sdc_file]] {
  dict set clocks $name [list $period $port]
}
close $sdc_file
if {[dict size $clocks] == 0} {
  utl::error FLW 931 "abstract: no clocks in the constraints of $::env(DESIGN_NAME)"
}
dict for {name clock} $clocks {
  lassign $clock period port
  create_clock -name $name -period $period [get_ports $port]
}

# PARASITICS
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# VIEWS
# Only one corner is loaded in a session, so each view has its own corner's delays.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 930 "abstract: one corner per session, got '$corner'"
}

# PIN TRANSITIONS
# write_timing_model gives scalar checks and load-only arcs, taken at the transitions set here.
# With sharp edges the tile's slow view read a round trip through the switch 30.7 ps better than
# flat timing (release-2), so the slow view takes the transitions that the top may deliver. The
# fast view keeps sharp edges, which is the pessimistic side for hold.
if {[info exists ::env(ABSTRACT_INPUT_SLEW)] && $corner eq "slow"} {
  set clock_ports [get_ports [lmap {name clock} $clocks {lindex $clock 1}]]
  set_input_transition $::env(ABSTRACT_CLOCK_SLEW) $clock_ports
  set_input_transition $::env(ABSTRACT_INPUT_SLEW) [all_inputs -no_clocks]
}
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model $view

# INPUT TRANSITION LIMIT
# The slow view holds only up to the transition that it was taken at, so every data input of it
# gets that transition as its limit, which the top's repair and sign-off then hold.
if {[info exists ::env(ABSTRACT_INPUT_SLEW)] && $corner eq "slow"} {
  set clock_names [lmap {name clock} $clocks {lindex $clock 1}]
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set limited 0
  set output {}
  foreach line $lines {
    lappend output $line
    if {[regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line - port]} {
      set current $port
    }
    if {[regexp {^(\s*)direction : input;} $line - indent] && $current ni $clock_names} {
      lappend output "${indent}max_transition : $::env(ABSTRACT_INPUT_SLEW);"
      incr limited
    }
  }
  set file [open $view w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "abstract: $limited input pins and buses limited to $::env(ABSTRACT_INPUT_SLEW) ps"
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
