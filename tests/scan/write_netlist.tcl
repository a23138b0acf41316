proc fail {message} {
  puts "scan shift: $message"
  exit 1
}

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(SCAN_ODB)"
}

# Bad inputs edit the database here, ahead of the netlist.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# TILE CHAINS
set tile_chains {}
if {[info exists ::env(SCAN_TILE_CHAINS)] && $::env(SCAN_TILE_CHAINS) ne ""} {
  set file [open $::env(SCAN_TILE_CHAINS)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {![regexp {^(\d+) (\d+) (\d+)$} $line -> chain flops inversions]} {
      fail "unparsed line in $::env(SCAN_TILE_CHAINS): $line"
    }
    dict set tile_chains $chain [list $flops $inversions]
  }
  close $file
}

# SYNCHRONIZER SECOND STAGE
# The flow stitches a synchronizer pair as one element: the second stage, found from the first
# stage's output like the flow finds it, shifts from that output through whatever buffers or
# inverters lie on it. The search returns the scan flop and the inverters passed.
proc flop_after {net pin wanted depth} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [$load getMTerm] eq "NULL"} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq $pin && $wanted in [list "" $inst]} {
      return [list $inst 0]
    }
    if {$depth > 0 && [regexp {^(INV|BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [flop_after [$output getNet] $pin $wanted [expr {$depth - 1}]]
          if {$found ne ""} {
            return [list [lindex $found 0] [expr {[lindex $found 1] + [string match INV* $master]}]]
          }
        }
      }
    }
  }
  return ""
}

# CHAIN LENGTHS
# Every scan flop has only QN, so each flop inverts.
set chains {}
set chain ""
set file [open $::env(SCAN_CHAIN_LIST)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) \S+$} $line -> chain]} {
    dict set chains $chain {0 0}
    continue
  }
  if {$chain eq "" || ![regexp {^  (\S+) (\S+)$} $line -> name pin]} {
    fail "unparsed line in $::env(SCAN_CHAIN_LIST): $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "chain $chain names $name, which the database does not hold"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![regexp {^scan_in\[(\d+)\]$} $pin -> tile_chain] || ![dict exists $tile_chains $tile_chain]} {
      fail "chain $chain enters $name at $pin, and no chain length of that block is known"
    }
    lassign [dict get $tile_chains $tile_chain] flops inversions
  } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
    set flops 1
    set inversions 1
    if {[string match *first_stage* $name]} {
      set output [[$inst findITerm QN] getNet]
      set second [lindex [flop_after $output D "" 4] 0]
      if {$second ne ""} {
        set path [flop_after $output SI $second 8]
        if {$path eq ""} {
          fail "chain $chain: synchronizer $name does not reach the scan input of its second stage"
        }
        set flops 2
        set inversions [expr {2 + [lindex $path 1]}]
      }
    }
  } else {
    fail "chain $chain names $name $pin, which is not a scan input"
  }
  lassign [dict get $chains $chain] total_flops total_inversions
  dict set chains $chain [list [expr {$total_flops + $flops}] [expr {$total_inversions + $inversions}]]
}
close $file
if {[dict size $chains] == 0} {
  fail "no chains in $::env(SCAN_CHAIN_LIST)"
}

set file [open $::env(SCAN_OUT)/chains.txt w]
dict for {chain counts} $chains {
  puts $file "$chain [join $counts]"
}
close $file

# NETLIST
# Tap, filler and decap cells have no signal pins and no simulation model.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signals [lsearch -all -inline -not -exact [lmap mterm [$master getMTerms] {$mterm getSigType}] POWER]
  if {[lsearch -all -inline -not -exact $signals GROUND] eq ""} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(SCAN_OUT)/netlist.v
