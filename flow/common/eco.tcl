source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/repair.tcl
source $::env(FLOW_SETTINGS)

flow_read_design
set ::clock_tree_built 1
flow_set_rc
flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set eco_stage 5_1_eco
set eco_lines {}

# Both modes at SS and FF. Hold does not scale with the shift clock's period, so the chains'
# hold is timed and repaired here as the functional paths are.
eco_extract 5_1_eco_before
set figures [eco_figures]
eco_note_figures before $figures

if {![eco_violated $figures]} {
  eco_note "no violation: the routed database is saved unchanged"
} else {
  set cells [eco_cells]
  set connections [eco_connections]
  global_route -start_incremental
  eco_repair $figures
  lassign [eco_place_and_route $cells $connections] placed rerouted
  eco_note_changes $cells
  eco_note "$placed cells legalized, $rerouted nets routed again"
  eco_extract 5_1_eco_after
  eco_note_figures after [eco_figures]
}
eco_write_report 5_1_eco

check_supply_pins
flow_stage_checks placement routed route_violations
flow_save 5_1_eco
