source flow/common/load.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl

flow_read_design
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
flow_set_rc
flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global routing, with its overflow on record
tee -file $::env(FLOW_REPORTS)/route_congestion.rpt {global_route -verbose}

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports -slew_margin 15
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin {*}[flow_hold_repair_options]
detailed_placement
global_route -end_incremental
check_placement

# detailed routing
detailed_route -output_drc [file normalize $::env(FLOW_REPORTS)]/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7
check_supply_pins
flow_stage_checks placement routed route_violations

# reports on the global-route estimate, with extracted figures in the final stage
estimate_parasitics -global_routing
top_report route.rpt [slack_lines]
flow_save 5_route
