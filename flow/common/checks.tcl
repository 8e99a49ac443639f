# every endpoint timed and every register clocked
proc check_constraints {report} {
  if {![check_setup_report $report -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -generated_clocks]} {
    error "check: constraints leave endpoints, ports or clocks untimed; see $report"
  }
}

# check_setup into a report, where spare flops, whose clock pins are tied off, alone may stand
# as unclocked
proc check_setup_report {report args} {
  if {[check_setup {*}$args > $report]} { return 1 }
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set section ""
  set faults 0
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[string match "Warning:*" $line]} {
      set section [expr {[string match "*unclocked register/latch pins*" $line] ? "unclocked" : "other"}]
      if {$section eq "other"} { incr faults }
      continue
    }
    if {$section ne "unclocked" || ![string match "spare_*/CLK" [string trim $line]]} { incr faults }
  }
  return [expr {!$faults}]
}

# macros placed, fixed, inside the core, on the manufacturing grid, apart, and turned only as allowed
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
      continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $edges x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni $orientations} { lappend faults "$name is turned [$inst getOrient]" }
    foreach {other box_other} $boxes {
      lassign $box_other a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { lappend faults "$name overlaps $other" }
    }
    lappend boxes $name $edges
  }
  if {[llength $faults]} { error "check: illegal macro placement: [join $faults {; }]" }
  return [expr {[llength $boxes] / 2}]
}

# every supply pin of every instance on a supply net of its own kind
proc check_supply_pins {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "check: [llength $faults] supply pins unconnected, first [lrange $faults 0 9]"
  }
}

# pins of different layers kept apart along an edge, edge to edge, so that a router above can reach each
proc check_pin_spacing {min_distance} {
  set block [ord::get_db_block]
  set gap [$block micronsToDbu $min_distance]
  set shapes {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName] \
          [$bterm getName]]
      }
    }
  }
  set shapes [lsort -integer -index 0 $shapes]
  set faults {}
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] x0 y0 x1 y1 layer name
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] a0 b0 a1 b1 other_layer other
      if {$a0 >= $x1 + $gap} break
      if {$other_layer eq $layer || $b0 >= $y1 + $gap || $y0 >= $b1 + $gap} continue
      lappend faults "$name ($layer) and $other ($other_layer)"
    }
  }
  if {[llength $faults]} {
    error "check: [llength $faults] pairs of pins on different layers closer than $min_distance um, first [lrange $faults 0 4]"
  }
}
