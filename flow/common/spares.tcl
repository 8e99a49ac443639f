# Spare-cell groups for metal-only ECOs. Group centres are chosen over the rows themselves, each
# new one at the row point farthest from those chosen, until every row point has a centre within
# the radius. Each group sits in one free stretch of a row next to its centre, with its inputs on
# a tie cell of its own, its outputs open and its flops off the clock, and is kept from repair.

# free stretches of each row, in database units, between fixed cells, macros and blockages
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set cuts {}
    foreach b $blocked {
      lassign $b bx0 by0 bx1 by1
      if {$by1 <= $y0 || $by0 >= $y1} continue
      lappend cuts [list $bx0 $bx1]
    }
    set x [$box xMin]
    set end [$box xMax]
    set spans {}
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut c0 c1
      if {$c0 > $x} { lappend spans [list $x [expr {min($c0, $end)}]] }
      set x [expr {max($x, $c1)}]
      if {$x >= $end} break
    }
    if {$x < $end} { lappend spans [list $x $end] }
    lappend rows [list $row $y0 $spans]
  }
  return $rows
}

# group centres over the rows, farthest point first
proc spare_centres {rows radius step} {
  set points {}
  set height [[[lindex $rows 0 0] getBBox] dy]
  foreach entry $rows {
    lassign $entry row y spans
    if {($y / $height) % 4} continue
    foreach span $spans {
      lassign $span x0 x1
      for {set x $x0} {$x < $x1} {incr x $step} { lappend points [list $x $y] }
    }
  }
  if {![llength $points]} { error "spares: no free row" }
  set nearest [lrepeat [llength $points] 1e30]
  set centres {}
  set next [lindex $points 0]
  while {1} {
    lassign $next cx cy
    lappend centres $next
    set far 0
    set far_index 0
    set i 0
    foreach point $points old $nearest {
      lassign $point px py
      set d [expr {hypot($px - $cx, $py - $cy)}]
      if {$d < $old} { lset nearest $i $d } else { set d $old }
      if {$d > $far} {
        set far $d
        set far_index $i
      }
      incr i
    }
    if {$far <= $radius} break
    set next [lindex $points $far_index]
  }
  return $centres
}

# one group of cells, side by side in the free stretch nearest to a centre
proc spare_place_group {rows taken centre masters site_width} {
  lassign $centre cx cy
  set width 0
  foreach master $masters { incr width [$master getWidth] }
  set best ""
  set best_distance ""
  foreach entry $rows {
    lassign $entry row y spans
    foreach span $spans {
      lassign $span x0 x1
      set x [expr {min(max($cx - $width / 2, $x0), $x1 - $width)}]
      if {$x < $x0} continue
      set origin [$row getOrigin]
      set x [expr {[lindex $origin 0] + (($x - [lindex $origin 0] + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > $x1} continue
      set clash 0
      foreach t [dict get $taken $y] {
        lassign $t t0 t1
        if {$x < $t1 && $t0 < $x + $width} { set clash 1 }
      }
      if {$clash} continue
      set distance [expr {hypot($x + $width / 2 - $cx, $y - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $row $y $x]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "spares: no room for a group near $cx $cy" }
  return $best
}

proc spare_insert {prefix radius_um mixes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set rows [spare_free_rows]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set centres [spare_centres $rows [expr {$radius_um * $dbu}] [expr {2 * $dbu}]]
  set taken [dict create]
  foreach entry $rows { dict set taken [lindex $entry 1] {} }

  set group 0
  set count 0
  foreach centre [lsort -integer -index 0 $centres] {
    set names [lindex $mixes [expr {$group % [llength $mixes]}]]
    set masters [lmap name $names { $db findMaster $name }]
    if {"NULL" in $masters} { error "spares: a cell of {$names} is not in the libraries" }
    lassign [spare_place_group $rows $taken $centre $masters $site_width] row y x
    set orient [$row getOrient]
    set width 0
    foreach master $masters { incr width [$master getWidth] }
    dict lappend taken $y [list $x [expr {$x + $width}]]

    set tag [format "%s_%02d" $prefix $group]
    set tie_net [odb::dbNet_create $block ${tag}_tie]
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master ${tag}_$index]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$index == 0 && [$iterm isOutputSignal]} { $iterm connect $tie_net }
        if {$index > 0 && [$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr x [$master getWidth]
      incr index
      incr count
    }
    $tie_net setDoNotTouch 1
    incr group
  }
  global_connect
  return [list $group $count]
}
