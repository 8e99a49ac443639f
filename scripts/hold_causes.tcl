source flow/common/load.tcl

flow_read_design
set ::clock_tree_built 1
foreach corner $flow_corners { read_spef -corner $corner $::env(HOLD_CAUSES_SPEF) }
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
flow_stage_checks clocked

set block [ord::get_db_block]
set out $::env(HOLD_CAUSES_OUT)
file mkdir $out

proc fail {message} {
  error "hold causes: $message"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# clock nets from a register's clock pin up to the root, leaf first
proc clock_nets {instance} {
  set nets {}
  set net [[$instance findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    if {[llength $nets] > 100} { fail "the clock path of [$instance getName] does not end" }
    set source [driver $net]
    if {$source eq ""} break
    set input [[$source getInst] findITerm A]
    if {$input eq "NULL"} { set input [[$source getInst] findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $nets
}

# reStructuredText table
proc table {caption header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule "   [join [lmap width $widths { string repeat = $width }] {  }]"
  set lines [list ".. table:: $caption" "" $rule]
  foreach row [linsert $rows 0 $header] {
    lappend lines [string trimright "   [join [lmap width $widths cell $row { format %-*s $width $cell }] {  }]"]
    if {$row eq $header} { lappend lines $rule }
  }
  lappend lines $rule
  return "[join $lines \n]\n"
}

proc share {part whole} {
  expr {$whole ? [format %.1f [expr {100.0 * $part / $whole}]] : "-"}
}

# scan neighbours, each scan input traced back through hold buffers to the flop that launches it
set levels {}
set left_out [dict create port 0 cell 0 open 0 clocks 0]
set other_drivers {}
set pair_lines [list "capture\tlaunch\thold_buffers\tcapture_levels\tlaunch_levels"]
foreach instance [$block getInsts] {
  if {![string match SDF* [[$instance getMaster] getName]] || [string match spare_* [$instance getName]]} continue
  set net [[$instance findITerm SI] getNet]
  set buffers 0
  set source ""
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "" || ![regexp {^hold\d+$} [[$source getInst] getName]]} break
    incr buffers
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    dict incr left_out open
    continue
  }
  if {$source eq ""} {
    dict incr left_out [expr {[llength [$net getBTerms]] ? "port" : "open"}]
    continue
  }
  set launch [$source getInst]
  if {[[$source getMTerm] getName] ne "QN" || [$launch findITerm CLK] eq "NULL" || $launch eq $instance} {
    dict incr left_out cell
    dict incr other_drivers [regsub {_ASAP7_75t_\w+$} [[$launch getMaster] getName] ""]
    continue
  }

  set capture_nets [clock_nets $instance]
  set launch_nets [clock_nets $launch]
  set from_root_capture [lreverse $capture_nets]
  set from_root_launch [lreverse $launch_nets]
  set common 0
  while {$common < min([llength $capture_nets], [llength $launch_nets])
         && [lindex $from_root_capture $common] eq [lindex $from_root_launch $common]} {
    incr common
  }
  if {!$common} {
    dict incr left_out clocks
    continue
  }
  set key [list [expr {[llength $capture_nets] - $common}] [expr {[llength $launch_nets] - $common}]]
  dict incr levels "$key pairs"
  dict incr levels "$key held" [expr {$buffers > 0}]
  dict incr levels "$key buffers" $buffers
  lappend pair_lines [join [list [$instance getName] [$launch getName] $buffers {*}$key] \t]
}
set handle [open $out/scan_pairs.tsv w]
puts $handle [join $pair_lines \n]
close $handle

set rows {}
set total {0 0 0}
set keys [lsort -unique [lmap {key count} $levels { lrange $key 0 1 }]]
foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
  set counts [lmap figure {pairs held buffers} { dict get $levels "$key $figure" }]
  lappend rows [list {*}$key [lindex $counts 0] [lindex $counts 1] [share [lindex $counts 1] [lindex $counts 0]] [lindex $counts 2]]
  set total [lmap sum $total count $counts { expr {$sum + $count} }]
}
if {![llength $rows]} { fail "no scan input is driven by another flop" }
lappend rows [list total "" [lindex $total 0] [lindex $total 1] [share [lindex $total 1] [lindex $total 0]] [lindex $total 2]]
set leaf [lsearch -inline -glob $rows {0 0 *}]
if {$leaf eq ""} { set leaf {0 0 0 0 - 0} }
lappend rows [list "one leaf net" "" {*}[lrange $leaf 2 end]]

set header {"capture levels" "launch levels" pairs "with hold buffers" "share (%)" "hold buffers"}
set text [table "Scan neighbour pairs by the levels below the point where their clock paths part" $header $rows]
set masters [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $other_drivers] { list $master $count }] ", "]
append text "\nLeft out: [dict get $left_out port] scan inputs driven from a port,\
  [dict get $left_out cell] from a cell that is neither a hold buffer nor another flop's QN\
  [expr {$masters eq "" ? "" : "($masters)"}], [dict get $left_out open] with no driver and\
  [dict get $left_out clocks] pairs without a common clock net.\n"
set handle [open $out/scan_pairs.rpt w]
puts -nonewline $handle $text
close $handle
puts $text

# sample hold buffers, the same ones for a given list and seed
set handle [open $::env(HOLD_CAUSES_TSV)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "buffer\tcell\tclass\tendpoints"} {
  fail "$::env(HOLD_CAUSES_TSV) does not start with the header of the hold buffer list"
}
set by_class {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 4 || [lindex $fields 0] eq "" || [lindex $fields 2] eq ""} {
    fail "$::env(HOLD_CAUSES_TSV) line $number cannot be read: $line"
  }
  if {[$block findInst [lindex $fields 0]] eq "NULL"} {
    fail "hold buffer [lindex $fields 0] of the list is not in the database"
  }
  dict lappend by_class [lindex $fields 2] [lindex $fields 0]
}
expr {srand($::env(HOLD_CAUSES_SEED))}
set samples {}
foreach class [lsort [dict keys $by_class]] {
  set buffers [dict get $by_class $class]
  for {set count 0} {$count < $::env(HOLD_CAUSES_SAMPLES) && [llength $buffers]} {incr count} {
    set index [expr {int(rand() * [llength $buffers])}]
    lappend samples $class [lindex $buffers $index]
    set buffers [lreplace $buffers $index $index]
  }
}

# figures of one min-delay path as report_checks prints it with the clocks expanded
proc path_figures {report buffer} {
  if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $report -> start start_kind]} { error "no startpoint" }
  if {![regexp -line {^Corner: ff$} $report] || ![regexp -line {^Path Type: min$} $report]} {
    error "not a min-delay path at the fast corner"
  }
  set section arrival
  set arrival {}
  set required {}
  set slack ""
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line]} {
      set section required
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time$} $line]} {
      set section end
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
    } elseif {$section ne "end" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:([\^v])\s+)?(.*?)\s*$} $line -> delay time edge what]} {
      lappend $section [list $delay $time $edge $what]
    }
  }
  if {$slack eq "" || ![llength $arrival] || ![llength $required]} { error "no arrival, required time or slack" }

  set launch ""
  set previous ""
  foreach row $arrival {
    lassign $row delay time edge what
    if {[string match "input port*" $start_kind] && $what eq "input external delay"} {
      set launch [lindex $previous 1]
      break
    }
    if {[string first "$start/" $what] == 0} {
      set launch $time
      break
    }
    set previous $row
  }
  set buffers 0
  set buffer_delay 0.0
  set sampled 0
  foreach row $arrival {
    lassign $row delay time edge what
    if {[regexp {^(hold\d+)/} $what -> name]} {
      incr buffers
      set buffer_delay [expr {$buffer_delay + $delay}]
      if {$name eq $buffer} { set sampled 1 }
    }
  }
  set endpoint [regsub {\s+\([^)]*\)$} [lindex $arrival end 3] ""]

  set capture ""
  set crpr ""
  set check ""
  foreach row $required {
    lassign $row delay time edge what
    if {$edge ne ""} {
      set capture $time
    } elseif {$what eq "clock reconvergence pessimism"} {
      set crpr [expr {0.0 - $delay}]
    } elseif {$what in {"library hold time" "output external delay" "clock gating hold time"}} {
      set check $delay
    }
  }
  foreach {name value} [list launch $launch capture $capture "clock reconvergence pessimism" $crpr \
                          "hold time or external delay" $check] {
    if {$value eq ""} { error "no $name" }
  }
  if {!$sampled} { error "the path does not pass $buffer" }
  list $endpoint $launch $capture $crpr $check $buffers $buffer_delay $slack
}

set rows {}
set reports {}
foreach {class buffer} $samples {
  with_output_to_variable report [list report_checks -path_delay min -through [get_pins $buffer/A] -corner ff \
    -format full_clock_expanded -digits 2]
  append reports "hold buffer $buffer, class $class\n\n$report\n"
  if {[catch { path_figures $report $buffer } figures]} {
    set handle [open $out/hold_paths.rpt w]
    puts $handle $reports
    close $handle
    fail "the min-delay path through $buffer/A cannot be read: $figures"
  }
  lassign $figures endpoint launch capture crpr check buffers buffer_delay slack
  lappend rows [list $class $buffer $endpoint [format %.1f $launch] [format %.1f $capture] [format %.1f $crpr] \
    [format %.1f $check] $buffers [format %.1f $buffer_delay] [format %.1f $slack] [format %.1f [expr {$slack - $buffer_delay}]]]
}
set header {class buffer endpoint "launch clock" "capture clock" CRPR "hold or output delay" "hold buffers" \
  "their delay" slack "slack without them"}
set text [table "Sample hold paths at the fast corner (ps)" $header $rows]
set handle [open $out/hold_paths.rpt w]
puts $handle "$text\n$reports"
close $handle
puts $text
