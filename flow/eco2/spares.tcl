# metal-only ECO: new logic on the spare cells of release 1.3, joined by new wires below M5

# cell kinds of the logic, and the spare masters that serve each
set spare_kinds {
  INV {INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R}
  BUF {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  NAND2 {NAND2x1_ASAP7_75t_R}
  NOR2 {NOR2x1_ASAP7_75t_R}
  AOI21 {AOI21x1_ASAP7_75t_R}
  OAI21 {OAI21x1_ASAP7_75t_R}
  AO22 {AO22x1_ASAP7_75t_R}
  XOR2 {XOR2x1_ASAP7_75t_R}
  SDFH {SDFHx1_ASAP7_75t_R}
  TIELO {TIELOx1_ASAP7_75t_R}
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spare_um {dbu} {
  format %.1f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# highest routing level that a net's wires reach, 0 for a net without wires
proc spare_net_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ne ""} { set top [expr {max($top, [$layer getRoutingLevel])}] }
  }
  return $top
}

# where a net's signal comes from: its driver, or the mean of its pins
proc spare_net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [spare_centre [$iterm getInst]] }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [spare_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { error "spares: net [$net getName] has no pins" }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A spare is free while its output is open and its inputs are on its group's tie net.
proc spare_is_free {inst} {
  if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group index] || $index == 0} { return 0 }
  set tie "spare_${group}_tie"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne $tie} { return 0 }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc spare_free {kind} {
  set masters [dict get $::spare_kinds $kind]
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters && [spare_is_free $inst]} { lappend free $inst }
  }
  return $free
}

proc spare_nearest {candidates point} {
  set best ""
  foreach inst $candidates {
    set distance [spare_distance [spare_centre $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Of the nets that carry one function, the nearest whose wires stay below the highest level
# that the ECO may draw on, since a net that is joined is routed again.
proc spare_pick_net {names point top_level} {
  set block [ord::get_db_block]
  set best ""
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "spares: no net $name" }
    if {[spare_net_top_level $net] > $top_level} { continue }
    set distance [spare_distance [spare_net_point $net] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "spares: none of {$names} is routed below level [expr {$top_level + 1}]" }
  return $best
}

proc spare_mean {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Maps the gates onto free spares, in order. A gate is
# {name kind {pin signal ...} {anchor ...}}, where a signal is a role (nets that carry a named
# function), a net of the design (net:NAME), an existing pin's net (pin:INST/PIN) or a new net of
# the ECO (new:NAME). Each gate takes the free spare of its kind nearest to the mean of what it
# joins and of its anchors (signals it will drive later, such as a pin moved to its output), and
# each role the net among its candidates nearest to that spare. New nets take the stage's name
# (eco_stage) as a prefix.
proc spare_map {gates roles top_level} {
  set block [ord::get_db_block]
  set new_points {}
  set used {}
  set nets {}
  foreach gate $gates {
    lassign $gate name kind pins anchors
    set points {}
    foreach {pin signal} [concat $pins {*}[lmap anchor $anchors { list anchor $anchor }]] {
      lassign [split $signal :] type value
      switch $type {
        role { lappend points [spare_net_point [$block findNet [lindex [dict get $roles $value] 0]]] }
        net { lappend points [spare_net_point [$block findNet $value]] }
        pin {
          lassign [split $value /] inst_name pin_name
          lappend points [spare_centre [$block findInst $inst_name]]
        }
        new { if {[dict exists $new_points $value]} { lappend points {*}[dict get $new_points $value] } }
        default { error "spares: signal $signal of $name" }
      }
    }
    if {[llength $points] == 0} { error "spares: $name joins nothing placed yet" }
    set point [spare_mean $points]
    set inst [spare_nearest [lmap spare [spare_free $kind] { if {$spare in $used} continue; set spare }] $point]
    if {$inst eq ""} { error "spares: no free $kind for $name" }
    lappend used $inst
    set centre [spare_centre $inst]
    foreach {pin signal} $pins {
      lassign [split $signal :] type value
      if {$type eq "new"} { dict lappend new_points $value $centre }
    }
    dict set nets $name [list $inst $pins $point]
  }

  # connections, now that every gate has its cell
  set mapping {}
  foreach gate $gates {
    set name [lindex $gate 0]
    lassign [dict get $nets $name] inst pins point
    set joined {}
    foreach {pin signal} $pins {
      lassign [split $signal :] type value
      switch $type {
        role { set net [spare_pick_net [dict get $roles $value] [spare_centre $inst] $top_level] }
        net { set net [$block findNet $value] }
        pin {
          lassign [split $value /] inst_name pin_name
          set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        }
        new {
          set net [$block findNet ${::eco_stage}_$value]
          if {$net eq "NULL"} { set net [odb::dbNet_create $block ${::eco_stage}_$value] }
        }
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "spares: [[$inst getMaster] getName] has no pin $pin" }
      spare_reconnect $iterm $net
      lappend joined $pin [$net getName]
    }
    lappend mapping [list $name [$inst getName] [[$inst getMaster] getName] $joined]
  }
  return $mapping
}

# spares and their tie nets are kept from the tools' own edits, so the mark is lifted for the
# change alone
proc spare_reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_kept 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} { $old setDoNotTouch $old_kept }
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
}

proc spare_check_tied {mapping} {
  set block [ord::get_db_block]
  foreach entry $mapping {
    set inst [$block findInst [lindex $entry 1]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [string match spare_*_tie [$net getName]]} {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] is left on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
}

# longest distance from a cell to the other pins of the nets that it joins
proc spare_reach {inst} {
  set centre [spare_centre $inst]
  set reach 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} { continue }
      set reach [expr {max($reach, [spare_distance $centre [spare_centre [$other getInst]]])}]
    }
  }
  return $reach
}
