source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/repair.tcl
source flow/chan/settings.tcl

flow_read_design
set ::clock_tree_built 1
flow_set_rc
flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set eco_stage eco1
set eco_lines {}
set block [ord::get_db_block]
set db [ord::get_db]

# the released database as it was signed off; its figures are those of its own ECO stage, since
# parasitics read here would go stale with the first edit
set cells [eco_cells]
set connections [eco_connections]
set scan_before {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL"} { dict set scan_before [$inst getName] [[$scan_in getNet] getName] }
}

# fillers come out and go back where no new cell stands
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# the new cones: inputs joined to the nets of registers, ports and unchanged logic
source $::env(FLOW_ECO_CONES)
set cone_nets {}
foreach leaf $eco_leaves {
  lassign $leaf name kind reference
  switch $kind {
    net {
      set net [$block findNet $reference]
    }
    pin {
      lassign $reference inst_name pin
      set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $reference] getNet]
    }
  }
  if {$net eq "NULL" || $net eq ""} { error "eco1: no net in the database for $name ($kind $reference)" }
  dict set cone_nets $name $net
}

# gates of the cones, named apart from the synthesized ones
set index 0
set new_cells {}
foreach gate $eco_gates {
  lassign $gate source_name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master eco1_cell_$index]
  incr index
  lappend new_cells $inst
  foreach {pin name} $pins {
    if {![dict exists $cone_nets $name]} {
      dict set cone_nets $name [odb::dbNet_create $block eco1_net_[dict size $cone_nets]]
    }
    [$inst findITerm $pin] connect [dict get $cone_nets $name]
  }
}

# endpoints move to the new cones, and what drove them alone goes
set orphans {}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend orphans [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $cone_nets $name]
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

set swept {}
while {[llength $orphans] > 0} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[net_loads $net] > 0} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL"} { continue }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend orphans [$input getNet] }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
eco_note "[llength $eco_endpoints] endpoints moved to new cones: [join [lmap endpoint $eco_endpoints {lindex $endpoint 0}] {, }]"
eco_note "[llength $new_cells] cells copied from the new synthesis, [llength $eco_leaves] cone inputs joined"
eco_note "[llength $swept] cells swept as dead: [join $swept {, }]"

# new cells start at the middle of what they connect to
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} { continue }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
global_connect
lassign [eco_place_and_route $cells $connections] placed rerouted
eco_note "$placed cells legalized, $rerouted nets routed again"

# timing and limits of both modes at both corners, repaired only where they miss
eco_extract eco1_routed
set figures [eco_figures]
eco_note_figures "after the edit" $figures
if {[eco_violated $figures]} {
  set repaired_cells [eco_cells]
  set repaired_connections [eco_connections]
  global_route -start_incremental
  eco_repair $figures
  lassign [eco_place_and_route $repaired_cells $repaired_connections] placed rerouted
  eco_note "repair: $placed cells legalized, $rerouted nets routed again"
  eco_extract eco1_repaired
  eco_note_figures "after repair" [eco_figures]
}

# fillers back in place where free, new ones in the gaps
set restored 0
foreach filler $fillers {
  lassign $filler name master_name location orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  incr restored
}
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend spacers $inst }
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
  lappend changed $inst
}
set overlapping 0
foreach inst $changed {
  set box [$inst getBBox]
  set kept {}
  foreach filler $spacers {
    set other [$filler getBBox]
    if {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
      odb::dbInst_destroy $filler
      incr overlapping
      incr restored -1
    } else {
      lappend kept $filler
    }
  }
  set spacers $kept
}
filler_placement -prefix FILLER_ECO1_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
eco_note "[llength $fillers] fillers taken out, $restored put back, $overlapping left out under new or changed cells"

eco_note_changes $cells
set scan_changes 0
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} { continue }
  incr scan_flops
  set name [$inst getName]
  if {![dict exists $scan_before $name] || [dict get $scan_before $name] ne [[$scan_in getNet] getName]} { incr scan_changes }
}
if {$scan_changes > 0 || $scan_flops != [dict size $scan_before]} {
  error "eco1: the scan chains changed ($scan_flops scan flops, $scan_changes scan inputs on other nets)"
}
eco_note "scan: [dict size $scan_before] scan flops, chains unchanged"
eco_write_report eco1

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
