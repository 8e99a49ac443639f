source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/chan/settings.tcl

flow_read_design
read_sdc $::env(FLOW_SDC)
flow_set_rc
flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the SRAMs' clock pins stay off the tree builder, which would give them a macro tree of their own
set sram_clocks [clock_detach_macro_pins]
puts "clock: [llength $sram_clocks] SRAM clock pins detached"

# tree from the south-edge clk pin, skew bounded so that repair does not spend it
clock_tree_synthesis {*}[flow_clock_tree_options $clock_max_skew]
clock_attach_macro_pins $sram_clocks

# chains again, in the order of the built tree
if {[info exists scan_order] && $scan_order eq "clock"} {
  set bits {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend bits $chain }
  set domains [list $bits [scan_flops $scan_pairs $scan_exclude]]
  set stitched [scan_restitch_by_clock scan_in scan_out $domains $::env(FLOW_OUT)/scan_chains.txt]
  puts "scan: $stitched flops in $scan_chains chains along the clock tree"
  puts "scan: [scan_remove_dead_buffers] buffers left driving nothing removed"
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair behind the tree
repair_timing -setup
flow_repair_hold clk $hold_margin $port_hold_margin
detailed_placement
check_placement

# checks
check_constraints $::env(FLOW_REPORTS)/cts_setup.rpt
check_macros {R0 MY}
check_supply_pins

# reports
estimate_parasitics -placement
flow_timing_reports cts

flow_stage_checks placement clocked timed
flow_save 3_cts
