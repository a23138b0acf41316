source $::env(PROJECT_ROOT)/flow/regions.tcl

# PROCESSING TILES
# Unrotated, pins west toward the switch channel, tile 0 at the bottom.
foreach name [instances_of processing_tile] index [lsearch -all [instances_of processing_tile] *] {
  set y [expr {$tile_bottom + $index * $tile_pitch}]
  place_macro -macro_name $name -location [list $tile_left $y] -orientation R0
}

# DELAY-LINE ARRAY
# Names sort by stream, then bank, so stream k takes column k with bank 0 at the bottom.
set delay_macros [instances_of fakeram_256x64]
foreach name $delay_macros index [lsearch -all $delay_macros *] {
  set column [expr {$index / 3}]
  set bank [expr {$index % 3}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] [lindex $bank_y $bank]] \
    -orientation [lindex $column_orient $column]
}

# BURST BUFFERS
set burst_macros [instances_of fakeram_256x128]
foreach name $burst_macros index [lsearch -all $burst_macros *] {
  place_macro -macro_name $name -location [list [lindex $column_x $index] $burst_bottom] \
    -orientation [lindex $column_orient $index]
}

puts [format "regions: tiles x %.2f, y %.2f to %.2f; array %.2f to %.2f wide, %.2f to %.2f high" \
  $tile_left $tile_bottom $tile_top $core_left $array_right $array_bottom $array_top]
puts [format "regions: pair channels %.2f um, switch channel %.2f um, burst buffers %.2f to %.2f" \
  $channel_width $switch_width $burst_bottom $burst_top]
