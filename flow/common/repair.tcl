# repair of a routed database, shared by the ECO stages

proc eco_note {text} {
  lappend ::eco_lines $text
  puts "eco: $text"
}

proc eco_write_report {name} {
  set handle [open $::env(FLOW_REPORTS)/$name.rpt w]
  puts $handle [join $::eco_lines \n]
  close $handle
}

# The constraints of one mode. Both files set the same commands with other values, so reading
# one after the other replaces every constraint of the first.
proc eco_read_mode {mode} {
  if {$mode eq "func"} {
    read_sdc $::env(FLOW_SDC)
  } else {
    read_sdc $::env(FLOW_SDC_SHIFT)
  }
  set_propagated_clock [all_clocks]
}

proc eco_extract {name} {
  set spef $::env(FLOW_OUT)/$name.spef
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners { read_spef -corner $corner $spef }
}

# worst setup and hold slack of each mode at each corner, and pins over a slew, load or fanout
# limit in either mode
proc eco_figures {} {
  set figures {}
  set electrical 0
  foreach mode {func shift} {
    eco_read_mode $mode
    foreach corner $::flow_corners {
      dict set figures $mode setup_$corner [worst_slack -max -corner $corner]
      dict set figures $mode hold_$corner [worst_slack -min -corner $corner]
    }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set electrical [expr {max($electrical, [regexp -all -line {VIOLATED} $limits])}]
  }
  eco_read_mode func
  dict set figures electrical $electrical
  return $figures
}

proc eco_note_figures {label figures} {
  foreach mode {func shift} {
    set line "$label, $mode:"
    foreach corner $::flow_corners {
      append line [format " setup %.1f ps and hold %.1f ps at %s," \
        [dict get $figures $mode setup_$corner] [dict get $figures $mode hold_$corner] [string toupper $corner]]
    }
    eco_note [string trimright $line ,]
  }
  eco_note "$label: [dict get $figures electrical] pins over a slew, load or fanout limit"
}

proc eco_worst {figures mode check} {
  set worst 1e9
  foreach corner $::flow_corners { set worst [expr {min($worst, [dict get $figures $mode ${check}_$corner])}] }
  return $worst
}

# slack that a repair aims to leave; a speed grade may ask for more than none
proc eco_margin {check} {
  if {[info exists ::eco_${check}_margin]} { return [set ::eco_${check}_margin] }
  return 0
}

proc eco_violated {figures} {
  if {[dict get $figures electrical] > 0} { return 1 }
  foreach mode {func shift} {
    if {[eco_worst $figures $mode setup] < [eco_margin setup] || [eco_worst $figures $mode hold] < [eco_margin hold]} {
      return 1
    }
  }
  return 0
}

# Repairs only where a check fails, electrical limits first, then setup and hold in each mode.
# Setup repair may take out hold buffers, so hold is timed again behind it.
proc eco_repair {figures} {
  if {[dict get $figures electrical] > 0} { repair_design }
  foreach mode {func shift} {
    eco_read_mode $mode
    set hold [eco_worst $figures $mode hold]
    if {[eco_worst $figures $mode setup] < [eco_margin setup]} {
      repair_timing -setup -setup_margin [eco_margin setup]
      set hold [tcl::mathfunc::min {*}[lmap corner $::flow_corners { worst_slack -min -corner $corner }]]
    }
    if {$hold < [eco_margin hold]} { repair_timing -hold -hold_margin [eco_margin hold] {*}[flow_hold_repair_options] }
  }
  eco_read_mode func
}

# cell masters and places, to tell what an edit or repair changed
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# loads and drivers of every signal net, by instance and pin
proc eco_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# New and resized cells are legalized and every other cell stays where it is. Nets whose pins
# changed or moved lose their wires, so that the router draws them again.
proc eco_place_and_route {cells connections} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  check_placement

  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc [file normalize $::env(FLOW_REPORTS)]/$::eco_stage.drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $::top_layer
  return [list [llength $changed] [dict size $touched]]
}

# what an edit or repair changed, against the cells before it
proc eco_note_changes {cells} {
  set added 0
  set resized 0
  set moved 0
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
      incr added
      continue
    }
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
  }
  set removed 0
  foreach name [dict keys $cells] {
    if {![dict exists $present $name]} { incr removed }
  }
  eco_note "$added cells added, $removed removed, $resized resized, $moved moved"
}
