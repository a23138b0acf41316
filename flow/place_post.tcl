source $::env(PROJECT_ROOT)/flow/clock_gates.tcl
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
