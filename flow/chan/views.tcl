source flow/common/load.tcl
flow_read_design

# the port driver would be counted into every arc of the view, so it is left out
set source [open $::env(FLOW_SDC)]
set view_sdc [file rootname $::env(FLOW_VIEW)].sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} { puts $target $line }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_OUT)/6_final.spef
write_timing_model -library_name $::env(FLOW_TOP)_$::env(FLOW_CORNERS) $::env(FLOW_VIEW)
