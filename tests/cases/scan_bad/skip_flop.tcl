# Chain 2 loses its tenth flop: the eleventh flop's scan input moves onto the tenth's scan input
# net, so the chain is one flop shorter than its chain list says.
set file [open $::env(SCAN_CHAIN_LIST)]
set lines [split [read $file] "\n"]
close $file
set first [expr {[lsearch -regexp $lines {^chain 2 }] + 1}]
regexp {^  (\S+) SI$} [lindex $lines [expr {$first + 9}]] -> skipped_name
regexp {^  (\S+) SI$} [lindex $lines [expr {$first + 10}]] -> next_name
set skipped [$block findInst $skipped_name]
set next [$block findInst $next_name]
set scan_input [$next findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]
puts "scan_bad: $next_name now shifts from the scan input of $skipped_name"
