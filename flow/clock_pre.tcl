# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19, or on M6 at
# 12 where the level routes its clocks from M6 up.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocks the SRAMs well
# ahead of their registers. A pin on a tree net is taken off before the tree and hung on the
# register tree after it. A pin behind a clock gate stays where it is, since no tree is built
# under the gates.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gated 0
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {!$gated} {
    lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "clock: [llength $::sram_clocks] SRAM clock pins set aside"

# TREE ROOTS
# One tree per clock port, whose sinks are the clock gates, the ungated registers and the tile
# clock pins. The clock gates drive their registers straight (flow/clock_gates.tcl).
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    lappend roots [[$bterm getNet] getName]
  }
}
set roots [lsort -unique $roots]
set cts_args [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets $roots]
append_env_var cts_args CTS_ROOT_BUF -root_buf 1
append_env_var cts_args CTS_BUF_DISTANCE -distance_between_buffers 1
append_env_var cts_args CTS_CLUSTER_SIZE -sink_clustering_size 1
append_env_var cts_args CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter 1
set ::env(CTS_ARGS) $cts_args
puts "clock: trees from [join $roots {, }]"
