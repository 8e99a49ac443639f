source flow/common/load.tcl
source flow/common/checks.tcl
source $::env(FLOW_SETTINGS)

flow_read_design
set ::clock_tree_built 1
flow_set_rc
flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set lines {}
proc note {text} {
  global lines
  lappend lines $text
  puts "eco: $text"
}

# cells by name and master, to tell what the repair changed
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# extracted parasitics of the routed database at both corners
proc extract {name} {
  set spef $::env(FLOW_OUT)/$name.spef
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners { read_spef -corner $corner $spef }
}

proc read_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# worst setup slack at SS, worst hold slack at FF, and pins over their slew, load or fanout limit
proc mode_figures {} {
  set setup [worst_slack -max -corner ss]
  set hold [worst_slack -min -corner ff]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set electrical [regexp -all -line {VIOLATED} $limits]
  list $setup $hold $electrical
}

# The functional constraints, as in every other stage. The shift mode's paths are the chains
# at 100 MHz, which sign-off times; this stage does not repair them.
extract 5_1_eco_before
read_mode $::env(FLOW_SDC)
set before [cell_masters]
lassign [mode_figures] setup hold electrical
note [format "before: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over a slew, load or fanout limit" \
  $setup $hold $electrical]
set changed [expr {$setup < 0 || $hold < 0 || $electrical > 0}]

if {!$changed} {
  note "no violation: the routed database is saved unchanged"
} else {
  # repairs only where a check fails, so a clean database stays as routed
  global_route -start_incremental
  if {$electrical} { repair_design }
  if {$setup < 0} { repair_timing -setup -setup_margin 0 }
  if {$hold < 0} { repair_timing -hold -hold_margin 0 }

  # new and resized cells are legalized, the rest stay where they are
  set after [cell_masters]
  set added 0
  set resized 0
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $master} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} { incr removed }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  check_placement
  global_route -end_incremental
  note "$added cells added, $removed removed, $resized resized; routed again incrementally"

  detailed_route -output_drc [file normalize $::env(FLOW_REPORTS)]/5_1_eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer
  extract 5_1_eco_after
  lassign [mode_figures] setup hold electrical
  note [format "after: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over a slew, load or fanout limit" \
    $setup $hold $electrical]
}

set handle [open $::env(FLOW_REPORTS)/5_1_eco.rpt w]
puts $handle [join $lines \n]
close $handle

check_supply_pins
flow_stage_checks placement routed route_violations
flow_save 5_1_eco
