# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocks the SRAMs well
# ahead of their registers. Their pins are taken off before the tree and hung on the register
# tree after it.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "clock: [llength $::sram_clocks] SRAM clock pins set aside"
