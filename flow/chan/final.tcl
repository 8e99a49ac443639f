source flow/common/load.tcl
source flow/common/checks.tcl
source flow/chan/settings.tcl

flow_read_design
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
flow_set_rc

# fill, then the database is saved ahead of extraction, which drops the router's patches
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supply_pins
flow_stage_checks placement routed route_violations power_grid
write_db $::env(FLOW_OUT)/6_final.odb
write_def $::env(FLOW_OUT)/6_final.def
write_verilog -remove_cells {FILLER*} $::env(FLOW_OUT)/6_final.v

# parasitics and the timing they give
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/6_final.spef
foreach corner $::flow_corners { read_spef -corner $corner $::env(FLOW_OUT)/6_final.spef }
# the constraints again, as the ECO stage and sign-off read them: after the parasitics, so that
# the port budgets' reference latencies come from the extracted clock tree
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
flow_timing_reports final

# abstract for the top, with the M6 corridor open to its routing
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $corridor_layer} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef $::env(FLOW_OUT)/$::env(FLOW_TOP).lef
