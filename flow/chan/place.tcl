source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/checks.tcl
source flow/chan/settings.tcl

flow_read_design
read_sdc $::env(FLOW_SDC)
flow_set_rc
flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the floorplan as it comes in
check_macros {R0 MY}
check_supply_pins

# first placement, timed, with the clock tree still ideal; scan_en is held back from
# its repair, since the net gets a tree of its own once the flops have places
set_dont_touch scan_en
global_placement -timing_driven -density $place_density
unset_dont_touch scan_en

# scan chains by location, then a tree for scan_en
set order_file scan_chains.txt
if {[info exists scan_order] && $scan_order eq "clock"} { set order_file scan_chains_place.txt }
set stitched [scan_stitch $scan_pairs $scan_exclude $scan_chains 10.0 scan_in scan_out \
  $::env(FLOW_OUT)/$order_file]
puts "scan: $stitched flops in $scan_chains chains"
set levels [scan_enable_tree scan_en BUFx4_ASAP7_75t_R 16 12.0]
puts "scan: scan_en tree of $levels levels"
global_placement -incremental -timing_driven -density $place_density

# spare cells in free stretches of the rows, ahead of legalization
if {[info exists spare_mixes]} {
  lassign [spare_insert spare $spare_radius $spare_mixes] groups cells
  puts "spares: $cells cells in $groups groups"
}

# repair and legalization
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# checks
check_constraints $::env(FLOW_REPORTS)/place_setup.rpt
check_macros {R0 MY}
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# reports with scan, clock gates, derates and uncertainty in
estimate_parasitics -placement
flow_timing_reports place

flow_stage_checks placement power_grid timed
flow_save 2_place

# routing estimate, not kept
tee -file $::env(FLOW_REPORTS)/place_congestion.rpt {global_route -allow_congestion -verbose}
