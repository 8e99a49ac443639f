source flow/common/load.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl

flow_read_design
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
flow_set_rc

# fill, then the database is saved ahead of extraction, which drops the router's patches
filler_placement $fill_cells
global_connect
check_placement
check_supply_pins
flow_stage_checks placement routed route_violations power_grid
write_db $::env(FLOW_OUT)/6_final.odb
write_def $::env(FLOW_OUT)/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(FLOW_OUT)/6_final.v

# extracted parasitics and the timing they give
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/6_final.spef
foreach corner $::flow_corners { read_spef -corner $corner $::env(FLOW_OUT)/6_final.spef }
# the constraints again, as the ECO stage and sign-off read them: after the parasitics, so that
# the port budgets' reference latencies come from the extracted clock tree
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
top_report final.rpt [slack_lines]
report_checks -path_delay max -corner ss -group_path_count 10 > $::env(FLOW_REPORTS)/final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $::env(FLOW_REPORTS)/final_hold.rpt
report_clock_skew -include_internal_latency -digits 1 > $::env(FLOW_REPORTS)/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/final_limits.rpt
report_design_area > $::env(FLOW_REPORTS)/final_area.rpt

# scan_en against its limits, which the case analysis of both modes hides from the checks above
unset_case_analysis [get_ports scan_en]
with_output_to_variable scan_limits { report_check_types -max_slew -max_capacitance -violators }
set handle [open $::env(FLOW_REPORTS)/final_scan_limits.rpt w]
puts $handle $scan_limits
close $handle
if {[string match *VIOLATED* $scan_limits]} {
  error "final: scan_en misses its slew or load limit; see final_scan_limits.rpt"
}
