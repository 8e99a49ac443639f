source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/repair.tcl
source flow/common/clock.tcl
source flow/chan/settings.tcl
source flow/eco2/spares.tcl

# STATUS bit 7 on release 1.3's routed partition, in metal alone: no cell is added, moved or
# resized, and new wires stay on M2 to M4, so that M5 and above keep their masks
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
  if {![string match {u_regs.reg_rdata?7?$*} [string map {\\ {}} [$inst getName]]]} continue
  set inst
}] 0]
if {$read_data_reg eq ""} { error "eco2: no register u_regs.reg_rdata\[7\]" }
set read_data_name [$read_data_reg getName]

# drop_seen next = reset ? 0 : any drop | (drop_seen & !status_read), with
#   ring | settings = chip_valid & (accepting & ring_full | settings_bad)
#   short | queue = frame_start & writing & chips_seen | frame_end & queue_full
# and bit 7 of the read data ORed with status & drop_seen. The register has only QN.
set gates [list \
  [list ring_full INV {A role:ring_full_n Y new:ring_full}] \
  [list chip_drop_cause AO22 {A1 role:accepting A2 new:ring_full B1 role:settings_bad B2 role:settings_bad
    Y new:chip_drop_cause}] \
  [list short_or_queue AO22 {A1 role:frame_start A2 role:written_seen B1 role:frame_end B2 role:record_push_n
    Y new:short_or_queue}] \
  [list no_drop AOI21 {A1 role:chip_valid A2 new:chip_drop_cause B new:short_or_queue Y new:no_drop}] \
  [list drop_seen_next AOI21 {A1 new:no_drop A2 new:kept_n B role:in_reset Y new:drop_seen_next}] \
  [list drop_seen SDFH {D new:drop_seen_next QN new:drop_seen_n}] \
  [list drop_seen_q INV {A new:drop_seen_n Y new:drop_seen}] \
  [list kept_n OAI21 {A1 role:read_n A2 role:status_n B new:drop_seen Y new:kept_n}] \
  [list shown_n NAND2 {A role:status B new:drop_seen Y new:shown_n}] \
  [list read_data_n INV [list A pin:$read_data_name/D Y new:read_data_n]] \
  [list read_data OAI21 {A1 role:in_reset A2 new:shown_n B new:read_data_n Y new:read_data} \
    [list pin:$read_data_name/D]] \
]
set mapping [spare_map $gates $eco_roles $eco_top_level]
[$read_data_reg findITerm D] disconnect
[$read_data_reg findITerm D] connect [$block findNet eco2_read_data]
foreach entry $mapping {
  lassign $entry name inst master pins
  eco_note "$name: $inst ($master) $pins"
}

# The register's clock, scan enable and chain place: the chain link nearest to it whose two
# flops share a leaf of the free-running tree, routed below M5. It goes between them, and takes
# their leaf and the nearest net of the scan-enable tree that is routed below M5.
set flop [$block findInst [lindex [lsearch -inline -index 0 $mapping drop_seen] 1]]
set flop_point [spare_centre $flop]
set leaves {}
foreach net [clock_leaf_nets [[$block findBTerm clk] getNet]] {
  if {[spare_net_top_level $net] <= $eco_top_level} { dict set leaves [$net getName] 1 }
}
set best ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [string match spare_* [$inst getName]] || $inst eq $flop} continue
  set link [$scan_in getNet]
  if {$link eq "NULL" || [spare_net_top_level $link] > $eco_top_level} continue
  set before ""
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} { set before [$iterm getInst] }
  }
  if {$before eq ""} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne [[$before findITerm CLK] getNet] || ![dict exists $leaves [$clock getName]]} continue
  set distance [expr {[spare_distance $flop_point [spare_centre $inst]] + [spare_distance $flop_point [spare_centre $before]]}]
  if {$best eq "" || $distance < $best_distance} {
    set best [list $before $inst $link $clock]
    set best_distance $distance
  }
}
if {$best eq ""} { error "eco2: no chain link on a free-running leaf below M5" }
lassign $best before after link clock
set enable ""
foreach net [$block getNets] {
  if {![string match scan_en_tree_* [$net getName]] || [spare_net_top_level $net] > $eco_top_level} continue
  set distance [spare_distance $flop_point [spare_net_point $net]]
  if {$enable eq "" || $distance < $enable_distance} {
    set enable $net
    set enable_distance $distance
  }
}
if {$enable eq ""} { error "eco2: no scan-enable net routed below M5" }
foreach {pin net} [list CLK $clock SE $enable SI $link] { spare_reconnect [$flop findITerm $pin] $net }
[$after findITerm SI] disconnect
[$after findITerm SI] connect [$block findNet eco2_drop_seen_n]
eco_note "drop_seen joins the chain between [$before getName] and [$after getName], clock [$clock getName], scan enable [$enable getName], [spare_um $best_distance] um of links"

# the chain table with the register in its place
set chains_in [open $::env(FLOW_SCAN_CHAINS_IN)]
set chains_out [open $::env(FLOW_OUT)/scan_chains.txt w]
set inserted 0
set chain_of ""
set offset 0
foreach line [split [string trimright [read $chains_in] \n] \n] {
  if {[string match "#*" $line]} {
    puts $chains_out $line
    continue
  }
  if {![regexp {^(\S+) (\d+) (\S+)$} $line -> chain position name]} { error "eco2: chain table line '$line'" }
  if {$chain ne $chain_of} {
    set chain_of $chain
    set offset 0
  }
  puts $chains_out "$chain [expr {$position + $offset}] $name"
  if {$name eq [$before getName] || [string map {\\ {}} $name] eq [string map {\\ {}} [$before getName]]} {
    incr offset
    puts $chains_out "$chain [expr {$position + $offset}] [$flop getName]"
    incr inserted
  }
}
close $chains_in
close $chains_out
if {$inserted != 1} { error "eco2: [$before getName] is in the chain table $inserted times" }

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
# The router needs the full stack to reach the ports' M5 pins. The changed nets go first and,
# routed without timing, keep to their guides' layers, which stop at M4.
detailed_route -output_drc [file normalize $::env(FLOW_REPORTS)]/eco2.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_layer -first_nets [dict keys $touched] -no_timing

# timing and limits of both modes at both corners; the fix may only reroute or take spares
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
write_verilog -remove_cells {FILLER*} $::env(FLOW_OUT)/6_final.v

# parasitics, reports and the abstract, as at the end of the release flow
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/6_final.spef
read_spef $::env(FLOW_OUT)/6_final.spef
flow_timing_reports final
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $corridor_layer} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef $::env(FLOW_OUT)/$::env(FLOW_TOP).lef
