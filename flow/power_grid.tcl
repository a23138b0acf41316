set top [expr {$::env(DESIGN_NAME) eq "stowage_dfe"}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 rails on every row, M5 and M6 straps on a 5.4 um pitch. M5 crosses the macros'
# M4 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# UPPER GRID
# The top's M7 straps and M8 and M9 mesh are in a file of their own.
if {$top} {
  source $::env(PROJECT_ROOT)/flow/power_mesh.tcl
}

# MACRO GRIDS
# The SRAMs take the core M5 straps through their M4 pins. Each tile takes the M7 straps
# through its M6 pins. The halo is half a micron, inside the 1 um row cut around each macro,
# because a 1 um halo also dropped the vias of the first rail beyond the cut, which left a VSS
# rail above the burst buffers fed only from its ends (22 mV at SS).
set ram_masters {}
set tile_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} {
    lappend ram_masters $master
  } elseif {$master eq "processing_tile"} {
    lappend tile_masters $master
  }
}
if {[llength $ram_masters] > 0} {
  define_pdn_grid -name ram -voltage_domains CORE -macro -cells [lsort -unique $ram_masters] \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid ram -layers {M4 M5}
}
if {[llength $tile_masters] > 0} {
  define_pdn_grid -name tile -voltage_domains CORE -macro -cells [lsort -unique $tile_masters] \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
}
