# worst setup at SS and hold at FF through each net of an ECO, and at each named end point, in
# both modes
source flow/common/load.tcl
source flow/common/repair.tcl
flow_read_design
set ::clock_tree_built 1
foreach corner $::flow_corners { read_spef -corner $corner $::env(FLOW_SPEF) }

set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {[string match $::env(ECO_NETS) [$net getName]]} { lappend nets [$net getName] }
}
set ends {}
if {[info exists ::env(ECO_ENDPOINTS)]} { set ends $::env(ECO_ENDPOINTS) }
if {[llength $nets] == 0 && [llength $ends] == 0} { error "eco paths: no net matches $::env(ECO_NETS)" }

set out [open $::env(ECO_PATHS_OUT) w]
puts $out [format "%-6s %-28s %12s %12s" mode net "setup SS ps" "hold FF ps"]
foreach mode {func shift} {
  eco_read_mode $mode
  foreach name [lsort $nets] {
    set pins [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $pins] == 0} { continue }
    set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max -corner ss] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min -corner ff] 0] slack]
    puts $out [format "%-6s %-28s %12.1f %12.1f" $mode $name $setup $hold]
  }
  foreach end $ends {
    set pin [get_pins $end]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner ss] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner ff] 0] slack]
    puts $out [format "%-6s %-28s %12.1f %12.1f" $mode "to $end" $setup $hold]
  }
}
close $out
