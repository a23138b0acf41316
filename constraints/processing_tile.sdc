# MODE
# The func and shift wrappers set sdc_mode before they source this file. Read alone, it gives the
# flow's mode, which leaves scan_enable free (func clock, no case analysis).
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}

# CLOCK
# The tile's clk port carries the top's clk_core, so the clock keeps the top's name.
if {$::sdc_mode eq "shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk]
  set_clock_uncertainty -setup 300 [get_clocks clk_core]
} else {
  create_clock -name clk_core -period 888.9 [get_ports clk]
  set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
}
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# SCAN MODE
# Functional mode holds the scan enable low, so shift paths and the gate's test enable drop out.
if {$::sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_enable]
}
# Shift mode holds the scan enable high.
if {$::sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_enable]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# TILE PORTS
# Every tile input is taken by a register beside the pin, and every output leaves one. The top's
# switch registers sit next to the tile, so each side of the boundary gets half the period.
if {$::sdc_mode eq "shift"} {
  set port_budget 4000
} else {
  set port_budget 444
}
set outside [at_mean_arrival clk_core]
set tile_inputs [get_ports {
  reset tile_enable config_write config_read config_address[*] config_write_data[*]
  sample_valid sample_data[*] sample_index[*] sample_position[*] stream_restart
  read_grant read_return_valid read_return_data[*] read_return_tag[*] report_ready
}]
set tile_outputs [get_ports {
  config_read_data[*] tile_stream[*] sample_dropped read_request read_word[*] read_tag[*]
  report_valid report_data[*] report_lost update_count[*]
}]
set_input_delay {*}$outside -max $port_budget $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max $port_budget $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# SCAN PORTS
# All four chains run on clk_core, and the stitching reads this list.
# The scan ports take the same budget as every other tile port, since the top's chains join them
# from flops in the switch channel.
set scan_chain_clocks {clk_core clk_core clk_core clk_core}
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {$::sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [get_ports scan_enable]
  set_input_delay {*}$outside -min 0 [get_ports scan_enable]
}
# The flow leaves the scan enable free. It switches only between shift cycles, so it gets the
# 10 ns shift cycle less the 4 ns port budget, and no hold check.
if {$::sdc_mode eq "flow"} {
  set_max_delay 6000 -from [get_ports scan_enable]   ;# shift cycle less the port budget
  set_false_path -hold -from [get_ports scan_enable] ;# static within a shift
}
