proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} { return $net }
  set block [$inst getBlock]
  set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
  $iterm connect $net
  return $net
}

# replace each plain flop by its scan twin in place, keeping name, place and nets
proc scan_swap {pairs exclude enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $pairs $plain]} continue
    set name [$inst getName]
    if {[scan_excluded $name $exclude]} continue
    set master [$db findMaster [dict get $pairs $plain]]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $twin setLocation {*}$location
      $twin setOrient $orient
      $twin setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}

proc scan_flops {pairs exclude} {
  set scan_masters [dict values $pairs]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[scan_excluded [$inst getName] $exclude]} continue
    lappend flops $inst
  }
  return $flops
}

# serpentine order over vertical columns, then one contiguous stretch a chain;
# SDFH has only QN, so every stage inverts the shifted bit
proc scan_stitch {pairs exclude chains column_um in_port out_port order_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {round($column_um * $dbu)}]
  set keyed {}
  foreach inst [scan_flops $pairs $exclude] {
    lassign [$inst getLocation] x y
    set index [expr {$x / $column}]
    set rank [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $rank $x [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set total [llength $ordered]
  if {$total < $chains} { error "scan: $total scan flops for $chains chains" }

  set handle [open $order_file w]
  puts $handle "# chain position instance (each stage inverts: SDFH has only QN)"
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$chain\]"]
      $in_term connect $previous
    }
    set position 0
    foreach entry $members {
      set inst [lindex $entry 4]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [scan_net_of $inst QN]
      puts $handle "$chain $position [$inst getName]"
      incr position
    }

    # the port was tied off in the RTL; drop the tie and drive it from the chain's last stage
    set out_term [$block findBTerm "$out_port\[$chain\]"]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      foreach iterm [$old getITerms] {
        set cell [$iterm getInst]
        if {[[$cell getMaster] getType] eq "CORE_TIEHIGH" || [[$cell getMaster] getType] eq "CORE_TIELOW" ||
            [string match TIE* [[$cell getMaster] getName]]} {
          odb::dbInst_destroy $cell
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $out_term connect $previous
  }
  close $handle
  return $total
}

# a buffer tree of its own for a port net that case analysis hides from repair:
# loads are grouped by place, at most max_fanout a buffer, level by level up to the port
proc scan_enable_tree {port buffer_cell max_fanout group_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set level 0
  while {[llength [$net getITerms]] > $max_fanout} {
    set groups [dict create]
    set size [expr {round($group_um * $dbu * (1 << $level))}]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      dict lappend groups "[expr {$x / $size}] [expr {$y / $size}]" [list $iterm $x $y]
    }
    set count 0
    set chunks {}
    dict for {key members} $groups {
      set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
      for {set first 0} {$first < [llength $members]} {incr first $max_fanout} {
        lappend chunks [lrange $members $first [expr {$first + $max_fanout - 1}]]
      }
    }
    foreach members $chunks {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr sum_x $x
        incr sum_y $y
      }
      set n [llength $members]
      set location [list [expr {$sum_x / $n / double($dbu)}] [expr {$sum_y / $n / double($dbu)}]]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location $location \
        -buffer_name ${port}_tree_${level}_$count -net_name ${port}_tree_${level}_$count
      incr count
    }
    incr level
    if {$level > 8} { error "scan: no tree for $port after $level levels" }
  }
  return $level
}
