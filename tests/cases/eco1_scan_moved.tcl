# one scan input moved to another flop's scan net
set scan_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} { lappend scan_inputs $scan_in }
}
set moved [lindex $scan_inputs 0]
set old_net [$moved getNet]
set new_net ""
foreach scan_in [lrange $scan_inputs 1 end] {
  if {[[$scan_in getNet] getName] ne [$old_net getName]} {
    set new_net [$scan_in getNet]
    break
  }
}
if {$new_net eq ""} { error "scan test: no second scan net to move a scan input to" }

$moved disconnect
$moved connect $new_net
puts "scan test: [[$moved getInst] getName]/SI moved from [$old_net getName] to [$new_net getName]"
