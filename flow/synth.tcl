# CLOCK GATING
# The flow's synthesis script has no hook between coarse synthesis and flop mapping, so it is run
# with one step spliced in there: each group of enabled registers on one enable gets an ICG.
# Its test enable is tied low here and moved to scan_enable with the scan flops.
set script_file [open $::env(SCRIPTS_DIR)/synth.tcl]
set script [read $script_file]
close $script_file
set anchor "# Technology mapping of flip-flops"
if {[string first $anchor $script] < 0} {
  error "synth: the flow's synthesis script has no flop mapping step"
}
set gating "clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)\n"
eval [string map [list $anchor "$gating$anchor"] $script]
