source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/repair.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl

# The released top with the changed partition's views. Its own cells and wires stay as they are
# unless its timing with those views calls for a repair.
flow_read_design
set ::clock_tree_built 1
flow_set_rc
flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set eco_stage eco1
set eco_lines {}

eco_extract eco1_start
set figures [eco_figures]
eco_note_figures "with the changed partition" $figures
if {[eco_violated $figures]} {
  error "eco1: the top misses timing or a limit with the changed partition; it needs a repair of its own"
}
eco_note "no violation: the top is saved unchanged"
eco_write_report eco1

check_placement
check_supply_pins
flow_stage_checks placement routed route_violations power_grid
write_db $::env(FLOW_OUT)/6_final.odb
write_def $::env(FLOW_OUT)/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(FLOW_OUT)/6_final.v
file copy -force $::env(FLOW_OUT)/eco1_start.spef $::env(FLOW_OUT)/6_final.spef

eco_read_mode func
top_report final.rpt [slack_lines]
report_checks -path_delay max -corner ss -group_path_count 10 > $::env(FLOW_REPORTS)/final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $::env(FLOW_REPORTS)/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/final_limits.rpt
report_design_area > $::env(FLOW_REPORTS)/final_area.rpt
