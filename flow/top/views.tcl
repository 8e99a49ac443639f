source flow/common/load.tcl
flow_read_design

# The port driver is left out, since it would be counted into every arc of the view. So are the
# exceptions that end on named registers (-to, -through), which the model cannot hold. They bound
# only the bridge crossings, which no port path launched by their clock reaches, and a path that
# loses its exception is only timed tighter.
set source [open $::env(FLOW_SDC)]
set view_sdc [file rootname $::env(FLOW_VIEW)].sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  set command [string trim $line]
  if {[string match "set_driving_cell *" $command]} continue
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) .*-(to|through) } $command]} continue
  puts $target $line
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_OUT)/6_final.spef
write_timing_model -library_name $::env(FLOW_TOP)_$::env(FLOW_CORNERS) $::env(FLOW_VIEW)
