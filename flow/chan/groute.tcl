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

# global routing must close without overflow before detailed routing is tried
tee -file $::env(FLOW_REPORTS)/groute_congestion.rpt {global_route -verbose}

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
flow_repair_hold clk $hold_margin $port_hold_margin
detailed_placement
global_route -end_incremental
check_placement

# checks
check_constraints $::env(FLOW_REPORTS)/groute_setup.rpt
check_supply_pins

# reports
estimate_parasitics -global_routing
flow_timing_reports groute

# timing must be nearly met here, as detailed routing only costs time
set worst [worst_slack -max]
if {$worst < $groute_slack_floor} {
  error "groute: worst setup slack $worst ps is below $groute_slack_floor ps; detailed routing is not tried"
}

flow_stage_checks placement timed
flow_save 4_groute
