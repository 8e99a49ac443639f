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

# clock gates that synthesis inferred have their test enable tied off; in shift every gate
# must pass the clock, so each test enable goes to the scan enable net
proc scan_gate_test_enables {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] eq $enable} continue
    set old [$test getNet]
    if {$old ne "NULL"} { $test disconnect }
    $test connect $enable
    incr joined
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
      }
      if {!$loads} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $old
      }
    }
  }
  return $joined
}

# clock nets from a register's clock pin up to the root, through buffers, inverters and gates,
# as a list of driving instances from the root down
proc scan_clock_drivers {inst} {
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set drivers [linsert $drivers 0 $driver]
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $drivers
}

# the nodes below one node, visited nearest first from where the chain stands
proc scan_tree_walk {node children centres position} {
  if {![dict exists $children $node]} { return [list [list $node] [dict get $centres $node]] }
  set left [dict get $children $node]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach child $left {
      lassign [dict get $centres $child] x y
      set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set child [lindex $left $best]
    set left [lreplace $left $best $best]
    lassign [scan_tree_walk $child $children $centres $position] part position
    lappend order {*}$part
  }
  return [list $order $position]
}

# Chains ordered along the built clock tree: neighbours share a leaf buffer where they can, and
# otherwise part as far down the tree as the order allows. Neighbours on different branches see
# skew and the derate of their unshared clock paths, and their scan paths took most of the hold
# buffers when the chains followed placement alone. Each entry of domains is a list of port bits
# and the flops that those chains share.
proc scan_restitch_by_clock {in_port out_port domains order_file} {
  set block [ord::get_db_block]
  set handle [open $order_file w]
  puts $handle "# chain position instance (each stage inverts: SDFH has only QN)"
  set total 0
  foreach {bits flops} $domains {
    set heads {}
    set tails {}
    foreach bit $bits {
      lappend heads [scan_head_net [$block findBTerm "$in_port\[$bit\]"]]
      lappend tails [scan_tail_load [$block findBTerm "$out_port\[$bit\]"]]
    }
    set start [[lindex [[$block findBTerm "$in_port\[[lindex $bits 0]\]"] getBPins] 0] getBBox]
    set order [scan_clock_order $flops [list [$start xMin] [$start yMin]]]
    set count [llength $order]

    set first 0
    set index 0
    foreach bit $bits {
      set last [expr {($index + 1) * $count / [llength $bits]}]
      set previous [lindex $heads $index]
      set position 0
      foreach inst [lrange $order $first [expr {$last - 1}]] {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [scan_net_of $inst QN]
        puts $handle "$bit $position [$inst getName]"
        incr position
      }
      set tail [lindex $tails $index]
      $tail disconnect
      $tail connect $previous
      set first $last
      incr index
    }
    incr total $count
  }
  close $handle
  return $total
}

# the net into a chain's head: the scan input's net, behind any port buffers; inverters end the
# walk, so that the head keeps the polarity of the port
proc scan_head_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      foreach out [[$iterm getInst] getITerms] { if {[$out isOutputSignal]} { set next [$out getNet] } }
    }
    if {$next eq "" || $next eq "NULL"} { return $net }
    set net $next
  }
}

# the pin that a chain's last stage drives toward the scan output: back from the port through
# buffers whose output feeds nothing else, so that moving the pin moves no functional load;
# inverters end the walk, so that the moved pin sees the chain's own polarity
proc scan_tail_load {bterm} {
  set load $bterm
  set net [$bterm getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq "" || $loads > 1 || ![string match BUF* [[$driver getMaster] getName]]} { return $load }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
}

# flops in the order of a walk over their clock tree, nearest branch first from a start point;
# each node's place is the centre of the flops below it
proc scan_clock_order {flops start} {
  set children [dict create]
  set sums [dict create]
  set instances [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set parent ROOT
    set path {}
    foreach driver [scan_clock_drivers $inst] {
      set node [$driver getName]
      lappend path $node
      if {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
        dict lappend children $parent $node
      }
      set parent $node
    }
    set leaf "flop:[$inst getName]"
    dict lappend children $parent $leaf
    dict set instances $leaf $inst
    foreach node [list ROOT {*}$path $leaf] {
      if {[dict exists $sums $node]} {
        lassign [dict get $sums $node] sx sy n
        dict set sums $node [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
      } else {
        dict set sums $node [list $x $y 1]
      }
    }
  }
  set centres [dict create]
  dict for {node sum} $sums {
    lassign $sum sx sy n
    dict set centres $node [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  set order [lindex [scan_tree_walk ROOT $children $centres $start] 0]
  if {[llength $order] != [llength $flops]} { error "scan: [llength $order] of [llength $flops] flops ordered" }
  return [lmap leaf $order { dict get $instances $leaf }]
}

# buffers and inverters that drive nothing once the chains moved, as many levels as there are
proc scan_remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} continue
      if {[$inst isDoNotTouch]} continue
      set output ""
      foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}
