# Chain 0 starts straight at a tile's chain 0, and the flops that led there are cut off.
set block [ord::get_db_block]
set port_net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "processing_tile"} {
    set tile $inst
    break
  }
}
set tile_input [$tile findITerm {scan_in[0]}]
$tile_input disconnect
$tile_input connect $port_net
