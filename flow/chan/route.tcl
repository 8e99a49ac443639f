source flow/common/load.tcl
source flow/common/checks.tcl
source flow/chan/settings.tcl

flow_read_design
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
flow_set_rc
flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# guides again from the repaired placement, then detailed routing
global_route
detailed_route -output_drc [file normalize $::env(FLOW_REPORTS)]/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
check_supply_pins

flow_stage_checks placement routed route_violations
flow_save 5_route
