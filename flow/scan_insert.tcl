set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]

# SCAN FLOPS
# Every plain flop becomes the scan flop of the same drive and threshold. The reset synchronizer
# flops keep their asynchronous clear, have no scan twin, and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it adds low. Each is moved to scan_enable so
# that registers behind it shift.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}
puts "scan: $moved clock gate test enables moved to scan_enable"
