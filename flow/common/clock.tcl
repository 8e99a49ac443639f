# clock pins of the macros, taken off their nets for the tree build: {instance pin net}
proc clock_detach_macro_pins {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [lindex [get_pins -quiet $name] 0]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      lappend detached [list $inst [[$iterm getMTerm] getName] $net]
      $iterm disconnect
    }
  }
  return $detached
}

# each macro clock pin gets a leaf buffer of its own beside the register tree's leaf buffer
# nearest to it, fed from the same net, so that it shares their latency without slowing their edges
proc clock_attach_macro_pins {detached} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach entry $detached {
    lassign $entry inst pin root
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found px py
    if {!$found} { lassign [$inst getLocation] px py }
    set best ""
    set best_distance ""
    foreach net [clock_leaf_nets $root] {
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} continue
        if {[string match clock_macro* [[$candidate getInst] getName]]} continue
        lassign [$candidate getAvgXY] found dx dy
        if {!$found} continue
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      $iterm connect $root
      puts "clock: [$inst getName]/$pin on [$root getName], which has no tree"
      continue
    }
    set leaf [$best getInst]
    set feed [[$leaf findITerm A] getNet]
    $iterm connect $feed
    set name clock_macro_$count
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins "[$inst getName]/$pin"] \
      -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] -buffer_name $name -net_name $name
    puts "clock: [$inst getName]/$pin behind its own [[$leaf getMaster] getName], fed like [$leaf getName]"
    incr count
  }
}

# nets below a clock net, through buffers and inverters, that reach registers or gates
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}
