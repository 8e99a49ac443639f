source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/repair.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl
source flow/eco2/spares.tcl

# IDENTITY 0x5CD70104 on release 1.3's routed top, with the partition of this release, in metal
# alone: bit 2 of the bridge's read data is set on a read of IDENTITY
flow_read_design
set ::clock_tree_built 1
flow_set_rc
flow_dont_use
set eco_stage eco2
set eco_lines {}
set block [ord::get_db_block]
set eco_top_level 4
set eco_layers M2-M$eco_top_level

# nets of the routed design that carry the functions the new logic reads (eco_roles)
source $::env(FLOW_ECO_NETS)

set cells [eco_cells]
set connections [eco_connections]
set tops_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set tops_before [$net getName] [spare_net_top_level $net] }
}
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -start_incremental -allow_congestion

set read_data_reg [lindex [lmap inst [$block getInsts] {
  if {![string match {u_bridge_core.bridge_rdata?2?$*} [string map {\\ {}} [$inst getName]]]} continue
  set inst
}] 0]
if {$read_data_reg eq ""} { error "eco2: no register u_bridge_core.bridge_rdata\[2\]" }
set read_data_name [$read_data_reg getName]

# bridge_rdata[2] next = its present next value | (read done & global & index 0), on the cells
# of the group beside the register
set gates [list \
  [list read_identity NOR2 [list A role:read_done_n B role:identity_n Y new:read_identity] \
    [list pin:$read_data_name/D]] \
  [list read_data_n NOR2 [list A pin:$read_data_name/D B new:read_identity Y new:read_data_n]] \
  [list read_data INV {A new:read_data_n Y new:read_data} [list pin:$read_data_name/D]] \
]
set mapping [spare_map $gates $eco_roles $eco_top_level]
spare_reconnect [$read_data_reg findITerm D] [$block findNet eco2_read_data]
foreach entry $mapping {
  lassign $entry name inst master pins
  eco_note "$name: $inst ($master) $pins"
}

# no input of a taken spare may be left on its group's tie
spare_check_tied $mapping

# every net whose pins changed loses its wires and is routed again; each must have been routed
# below M5 before, so that the levels above keep every shape
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} { dict set touched $name $net }
}
dict for {name net} $touched {
  if {[dict exists $tops_before $name] && [dict get $tops_before $name] > $eco_top_level} {
    error "eco2: $name is routed above M$eco_top_level and would lose those wires"
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
eco_note "[dict size $touched] nets routed again on $eco_layers: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental -allow_congestion
# The router needs the full stack to reach the pins on M5 and above. The changed nets go first
# and, routed without timing, keep to their guides' layers, which stop at M4.
detailed_route -output_drc [file normalize $::env(FLOW_REPORTS)]/eco2.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_layer -first_nets [dict keys $touched] -no_timing

# timing and limits of both modes at both corners, with the partition of this release
eco_extract eco2_routed
set figures [eco_figures]
eco_note_figures "after the ECO" $figures
eco_note_changes $cells
foreach entry $mapping {
  lassign $entry name inst_name
  eco_note "$name on $inst_name: [spare_um [spare_reach [$block findInst $inst_name]]] um to the farthest pin it joins"
}
eco_write_report eco2
if {[eco_violated $figures]} { error "eco2: timing or a limit is missed after the ECO; see eco2.rpt" }

check_placement
check_supply_pins
flow_stage_checks placement routed route_violations power_grid
write_db $::env(FLOW_OUT)/6_final.odb
write_def $::env(FLOW_OUT)/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(FLOW_OUT)/6_final.v

# parasitics and reports, as at the end of the release flow
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/6_final.spef
foreach corner $::flow_corners { read_spef -corner $corner $::env(FLOW_OUT)/6_final.spef }
eco_read_mode func
top_report final.rpt [slack_lines]
report_checks -path_delay max -corner ss -group_path_count 10 > $::env(FLOW_REPORTS)/final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $::env(FLOW_REPORTS)/final_hold.rpt
report_clock_skew -include_internal_latency -digits 1 > $::env(FLOW_REPORTS)/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/final_limits.rpt
report_design_area > $::env(FLOW_REPORTS)/final_area.rpt
