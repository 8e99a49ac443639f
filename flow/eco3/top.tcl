source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/repair.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl
source flow/eco2/spares.tcl

# the bridge's reset taken from the hresetn pin itself, its transfer qualified by the pin and its
# request stopped by the pin ahead of the loads of the registers that cross to the core, on
# release 1.4's routed top with the partition of release 1.4, in metal alone
flow_read_design
set ::clock_tree_built 1
flow_set_rc
flow_dont_use
set eco_stage eco3
set eco_lines {}
set block [ord::get_db_block]
set eco_top_level 4
set eco_layers M2-M$eco_top_level

# nets of the routed design that carry the functions the new logic reads (eco_roles)
source $::env(FLOW_ECO_NETS)

proc role_nets {role} {
  lmap name [dict get $::eco_roles $role] { [ord::get_db_block] findNet $name }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# worst setup at SS and hold at FF through each pin, or to it where it ends a path (a clock
# gate's enable), in both modes
proc pin_slack {pin delay corner} {
  set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner] 0]
  if {$path eq ""} { set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0] }
  if {$path eq ""} { error "eco3: no path through [get_full_name $pin]" }
  return [get_property $path slack]
}

proc pin_slacks {label pins} {
  foreach mode {func shift} {
    eco_read_mode $mode
    foreach pin $pins {
      set sta_pin [get_pins $pin]
      set setup [pin_slack $sta_pin max ss]
      set hold [pin_slack $sta_pin min ff]
      eco_note [format "%s, %s, through %s: setup %.1f ps at SS, hold %.1f ps at FF" $label $mode $pin $setup $hold]
    }
  }
  eco_read_mode func
}

# the transfer gate's input that reads hsel
set hsel_names [dict get $eco_roles hsel]
set transfer_pins {}
foreach net [role_nets transfer] {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] in $hsel_names} {
      lappend transfer_pins $input
    }
  }
}
if {[llength $transfer_pins] != 1} { error "eco3: [llength $transfer_pins] inputs of the transfer gates read hsel, not one" }
set transfer_pin [lindex $transfer_pins 0]

# the gate that forms the bridge's reset from the synchronizer and the pin: its input from the
# synchronizer moves to the pin's complement, which its other input already reads
if {[llength [dict get $eco_roles fabric_in_reset]] != 1} {
  error "eco3: the bridge's reset is carried by {[dict get $eco_roles fabric_in_reset]}"
}
set reset_gate [[net_driver [lindex [role_nets fabric_in_reset] 0]] getInst]
set synchronized_pin ""
set pin_complement ""
foreach iterm [$reset_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set name [[$iterm getNet] getName]
  if {$name in [dict get $eco_roles synchronized_n]} { set synchronized_pin $iterm }
  if {$name in [dict get $eco_roles hresetn_n]} { set pin_complement [$iterm getNet] }
}
set gate_inputs [llength [lmap iterm [$reset_gate getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set iterm
}]]
if {$synchronized_pin eq "" || $pin_complement eq "" || $gate_inputs != 2} {
  error "eco3: [$reset_gate getName] is not a two-input gate of the synchronizer and the pin's complement"
}

# the request register, whose D input is stopped by the pin
set request_reg [lindex [lmap inst [$block getInsts] {
  if {![string match {u_bridge_fabric.bridge_request$*} [string map {\\ {}} [$inst getName]]]} continue
  set inst
}] 0]
if {$request_reg eq ""} { error "eco3: no register u_bridge_fabric.bridge_request" }
set request_pin [$request_reg findITerm D]
eco_note "hsel enters the transfer gate at [pin_name $transfer_pin]; the reset gate [$reset_gate getName] reads the\
 synchronizer at [pin_name $synchronized_pin]; the request register is [$request_reg getName]"

# timing before the change
eco_extract eco3_before
eco_note_figures "before the ECO" [eco_figures]

# The tap's driver takes two more inputs and their wires, which slow every path through it. Of
# the copies of the pin that may be joined, the one whose driver has the most setup slack at SS
# in both modes is taken. The pin's own net is routed on M5 and M6, so it is left out.
set reset_tap ""
foreach net [role_nets hresetn] {
  set driver [net_driver $net]
  if {$driver eq "" || [spare_net_top_level $net] > $eco_top_level} {
    eco_note "hresetn copy [$net getName]: not joined, routed up to M[spare_net_top_level $net]"
    continue
  }
  set slack 1e9
  foreach mode {func shift} {
    eco_read_mode $mode
    set slack [expr {min($slack, [pin_slack [get_pins [pin_name $driver]] max ss])}]
  }
  eco_note [format "hresetn copy %s: setup %.1f ps at SS through its driver %s" [$net getName] $slack [pin_name $driver]]
  if {$reset_tap eq "" || $slack > $reset_tap_slack} {
    set reset_tap $net
    set reset_tap_slack $slack
  }
}
eco_read_mode func
if {$reset_tap eq ""} { error "eco3: no copy of hresetn among {[dict get $eco_roles hresetn]} may be joined" }
set reset_tap_name [$reset_tap getName]
eco_note "hresetn tap $reset_tap_name"

# paths through the pins that move and through the tap's driver
set watched_pins [lmap iterm [list $transfer_pin $request_pin $synchronized_pin [net_driver $reset_tap]] { pin_name $iterm }]
pin_slacks "before the ECO" $watched_pins
# The extracted parasitics lack the pins that the change moves, so estimates stand in for them
# until the route is extracted again.
estimate_parasitics -placement

set cells [eco_cells]
set connections [eco_connections]
set tops_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set tops_before [$net getName] [spare_net_top_level $net] }
}
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -start_incremental -allow_congestion

# hsel & hresetn in place of hsel at the transfer gate, and the request's D input & hresetn, each
# as a NAND2 and an INV. The request's term is redundant with the reset, which reaches the D
# logic through the long path of the bridge's reset; taken from the pin's buffer it stops the
# request before the clock gates of the crossing registers see the fall.
set transfer_anchor [list pin:[pin_name $transfer_pin]]
set request_anchor [list pin:[pin_name $request_pin]]
set gates [list \
  [list hsel_gated_n NAND2 [list A role:hsel B net:$reset_tap_name Y new:hsel_gated_n] $transfer_anchor] \
  [list hsel_gated INV {A new:hsel_gated_n Y new:hsel_gated} $transfer_anchor] \
  [list request_next_n NAND2 [list A pin:[pin_name $request_pin] B net:$reset_tap_name Y new:request_next_n] \
    $request_anchor] \
  [list request_next INV {A new:request_next_n Y new:request_next} $request_anchor] \
]
set mapping [spare_map $gates $eco_roles $eco_top_level]
spare_reconnect $transfer_pin [$block findNet eco3_hsel_gated]
spare_reconnect $request_pin [$block findNet eco3_request_next]
spare_reconnect $synchronized_pin $pin_complement
eco_note "[pin_name $synchronized_pin] moved to [$pin_complement getName]: the bridge's reset is the pin's alone"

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
    error "eco3: $name is routed above M$eco_top_level and would lose those wires"
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
eco_note "[dict size $touched] nets routed again on $eco_layers: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental -allow_congestion
# The router needs the full stack to reach the pins on M5 and above. The changed nets go first
# and, routed without timing, keep to their guides' layers, which stop at M4.
detailed_route -output_drc [file normalize $::env(FLOW_REPORTS)]/eco3.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_layer -first_nets [dict keys $touched] -no_timing

# timing and limits of both modes at both corners, with the partition of release 1.4
eco_extract eco3_routed
set figures [eco_figures]
eco_note_figures "after the ECO" $figures
pin_slacks "after the ECO" $watched_pins
set new_pins {}
foreach entry $mapping {
  set inst [$block findInst [lindex $entry 1]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend new_pins [pin_name $iterm] }
  }
}
pin_slacks "after the ECO" $new_pins

# Order at the fall of the pin, which is asynchronous to hclk: a fall that stops the load of the
# crossing registers must stop the request too. At each corner, the latest fall before an edge
# that surely stops the request (capture clock less setup less the pin's delay to its D) must
# come after the latest fall that can still disturb a clock gate of those registers (its clock
# plus hold less the pin's shortest delay to its enable). Both are taken at one edge and one
# corner, so the clock uncertainty is left out.
proc path_points {path} {
  set points [get_property $path points]
  return [list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
}

proc fall_path {through to delay corner} {
  set args [list -fall_from [get_ports hresetn] -to $to -path_delay $delay -corner $corner]
  if {$through ne ""} { lappend args -through $through }
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} { error "eco3: no path from the fall of hresetn[expr {$through eq "" ? "" : " through [get_full_name $through]"}] to [get_full_name $to]" }
  return $path
}

# latest fall, after the edge, that surely stops the request through the given input
proc request_stop_ps {through corner} {
  set path [fall_path $through [get_pins [pin_name $::request_pin]] max $corner]
  lassign [path_points $path] start end
  set period [get_property [get_clocks hclk] period]
  return [expr {[get_property $path required] - $period - ($end - $start)}]
}

# latest fall, after the edge, that can still reach a clock gate's enable inside its window
proc gate_disturb_ps {corner} {
  set worst -1e9
  foreach enable $::crossing_enables {
    set path [fall_path "" [get_pins $enable] min $corner]
    lassign [path_points $path] start end
    set worst [expr {max($worst, [get_property $path required] - ($end - $start))}]
  }
  return $worst
}

set crossing_enables {}
foreach inst [$block getInsts] {
  if {![regexp {^u_bridge_fabric\.bridge_(wdata|addr|global|write)} [string map {\\ {}} [$inst getName]]]} continue
  set gate [[net_driver [[$inst findITerm CLK] getNet]] getInst]
  set enable "[$gate getName]/ENA"
  if {[$gate findITerm ENA] eq "NULL"} { error "eco3: [$inst getName] is not behind a clock gate" }
  if {$enable ni $crossing_enables} { lappend crossing_enables $enable }
}
set request_gate [$block findInst [lindex [lsearch -index 0 -inline $mapping request_next_n] 1]]
set request_fast [get_pins [pin_name [$request_gate findITerm B]]]
set request_slow [get_pins [pin_name [$request_gate findITerm A]]]
set_clock_uncertainty 0 [get_clocks hclk]
set order_failed 0
foreach corner $::flow_corners {
  set disturb [gate_disturb_ps $corner]
  set stop [request_stop_ps $request_fast $corner]
  set margin [expr {$stop - $disturb}]
  set without [expr {[request_stop_ps $request_slow $corner] - $disturb}]
  eco_note [format "order at the fall of hresetn, %s: request stopped %.1f ps ahead of the clock gates of the\
 crossing registers (%d gates); %.1f ps through the request's old D logic alone" \
    $corner $margin [llength $crossing_enables] $without]
  if {$margin <= 0} { set order_failed 1 }
  # the same bound against the edge at the hclk pin, which an integrator sees: a fall at the
  # hresetn pin no later than this surely keeps the request from rising at that edge
  eco_note [format "latest fall of hresetn that surely stops the request at an hclk edge, %s: %.1f ps %s\
 that edge at the hclk pin" $corner [expr {abs($stop)}] [expr {$stop < 0 ? "before" : "after"}]]
}

# how long the master must hold hwdata after the fall, for a request that the fall no longer
# stops to carry the data of its own transfer
set data_pins [lmap inst [$block getInsts] {
  if {![string match {u_bridge_fabric.bridge_wdata*} [string map {\\ {}} [$inst getName]]]} continue
  get_pins "[$inst getName]/D"
}]
foreach corner $::flow_corners {
  set stop [request_stop_ps $request_fast $corner]
  set hold -1e9
  foreach pin $data_pins {
    set path [lindex [find_timing_paths -from [get_ports hwdata*] -to $pin -path_delay min -corner $corner] 0]
    if {$path eq ""} { error "eco3: no path from hwdata to [get_full_name $pin]" }
    lassign [path_points $path] start end
    set hold [expr {max($hold, [get_property $path required] - ($end - $start) - $stop)}]
  }
  eco_note [format "hwdata must hold %.1f ps after the fall of hresetn at %s" $hold $corner]
}
eco_read_mode func
eco_note_changes $cells
foreach entry $mapping {
  lassign $entry name inst_name
  eco_note "$name on $inst_name: [spare_um [spare_reach [$block findInst $inst_name]]] um to the farthest pin it joins"
}
eco_write_report eco3
if {[eco_violated $figures]} { error "eco3: timing or a limit is missed after the ECO; see eco3.rpt" }
if {$order_failed} { error "eco3: the fall of hresetn can reach a clock gate of the crossing registers after the request; see eco3.rpt" }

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
