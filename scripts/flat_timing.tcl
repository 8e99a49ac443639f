set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLAT_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}

# the kit's taps and fill have a layout but no timing view, so empty modules stand for them
set physical {}
foreach netlist $::env(FLAT_NETLISTS) {
  set handle [open $netlist]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s} $line -> cell]} { dict set physical $cell 1 }
  }
  close $handle
}
if {[dict size $physical]} {
  set stubs [file rootname $::env(FLAT_REPORT)]_physical.v
  set handle [open $stubs w]
  foreach cell [dict keys $physical] { puts $handle "module $cell ();\nendmodule" }
  close $handle
  read_verilog $stubs
}
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)

proc fail {message} {
  puts "FLAT FAIL $message"
  error "flat timing: $message"
}

# worst slack of the paths that end at, start at or pass these objects
proc worst {direction objects delay corner} {
  set ends [find_timing_paths -$direction $objects -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {![llength $ends]} { return "" }
  get_property [lindex $ends 0] slack
}

# one mode a session, since linking again would drop the constraints
set sdc $::env(FLAT_SDC)
set mode [lindex [split [file rootname [file tail $sdc]] .] end]

# The hierarchy stays, so that each instance can take its level's parasitics by -path. The run
# ends on the clock check alone, since slack is what it reports.
link_design -hier $top
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }
if {[info commands flow_stage_checks] ne ""} { flow_stage_checks clocked }
set instances [lsort [lmap cell [get_cells -filter "ref_name == $block"] { get_full_name $cell }]]
if {[llength $instances] != 8} { fail "[llength $instances] instances of $block, 8 expected" }

# parasitics of the top, then the partition's under each instance
foreach corner $corners {
  read_spef -corner $corner $::env(FLAT_SPEF)
  foreach instance $instances { read_spef -corner $corner -path $instance $::env(FLAT_BLOCK_SPEF) }
}

# a driver without parasitics fails the run, unless its net has no load at all
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
  fail "no count of unannotated drivers in: $annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { fail "unparsed line in the parasitic annotation: $line" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers without parasitics in mode $mode, first [lrange $unannotated 0 4]"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst slack of each instance, over the paths that end inside it and those that start inside it
set lines {}
foreach instance $instances {
  set inside [get_cells $instance/*]
  set row [list $mode $instance]
  foreach {delay corner} {max ss max ff min ss min ff} {
    set into [worst to $inside $delay $corner]
    set from [worst from $inside $delay $corner]
    if {$into eq "" || $from eq ""} { fail "no timed path into or out of $instance in mode $mode at $corner" }
    lappend row [format %.1f [expr {min($into, $from)}]]
  }
  lappend lines [join $row "  "]
}

# worst slack through each partition port but the clock, in each instance and over all eight, for
# the port budgets; a port without a timed path in this mode (nothing inside reads or drives it, or
# case analysis cuts it) reads "-"
proc slack_text {slack} { expr {$slack eq "" ? "-" : [format %.1f $slack]} }
proc lesser {a b} { expr {$a eq "" ? $b : ($b eq "" ? $a : min($a, $b))} }
proc greater {a b} { expr {$a eq "" ? $b : ($b eq "" ? $a : max($a, $b))} }
set ports [lsort -dictionary [lmap pin [get_pins [lindex $instances 0]/*] { get_property $pin lib_pin_name }]]
set ports [lsearch -all -inline -exact -not $ports clk]
set port_lines {}
set instance_lines {}
set through {}
foreach port $ports {
  set worst_row {"" "" "" ""}
  foreach instance $instances {
    set net [get_nets $instance/$port]
    set row {}
    foreach {delay corner} {max ss max ff min ss min ff} {
      set slack ""
      if {[llength [get_pins -quiet -of_objects $net]]} { set slack [worst through $net $delay $corner] }
      lappend row $slack
      dict set through $instance $port $delay $corner $slack
    }
    lappend instance_lines [join [list $mode $port $instance {*}[lmap slack $row { slack_text $slack }]] "  "]
    set worst_row [lmap old $worst_row slack $row { lesser $old $slack }]
  }
  lappend port_lines [join [list $mode $port {*}[lmap slack $worst_row { slack_text $slack }]] "  "]
}

# The partition's budget counts from the core clock's mean arrival at its own registers, so each
# port's outside part is taken against the mean of that instance at that corner.
set core [lindex [get_clocks clk] 0]
set clock [get_name $core]
if {[lindex [$core waveform] 0] != 0} { fail "$clock rises after 0, which the outside parts do not allow for" }
set period [get_property $core period]

# uncertainties as the timer holds them
set written [file rootname $::env(FLAT_PORT_BUDGET)].sdc
write_sdc $written
set handle [open $written]
set constraints [read $handle]
close $handle
foreach side {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$side (\\S+) $clock\$" $constraints -> value] &&
      ![regexp -line "^set_clock_uncertainty (\\S+) $clock\$" $constraints -> value]} {
    fail "no $side uncertainty on $clock in $written"
  }
  set uncertainty($side) $value
}

# mean arrival over each instance's rising-edge registers, midway between early and late, with
# memories, clock gates and dividers left out as no sinks of the tree
set arrivals {}
foreach pin [all_registers -rise_clock $core -edge_triggered -clock_pins] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {$instance ni $instances} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  foreach corner $corners {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] ||
        ![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no arrival of the rising edge of $clock at [get_full_name $pin] at $corner"
    }
    dict lappend arrivals [list $instance $corner] [expr {($early + $late) / 2}]
  }
}
set mean {}
foreach instance $instances {
  foreach corner $corners {
    if {![dict exists $arrivals [list $instance $corner]]} { fail "no rising-edge register of $clock in $instance" }
    set times [dict get $arrivals [list $instance $corner]]
    dict set mean $instance $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  puts "mean arrival of $clock in $instance over [llength $times] registers:\
    [join [lmap corner $corners { format "%s %.1f" $corner [dict get $mean $instance $corner] }] ", "]"
}

# {rise {early late} fall {early late}} of the core clock's rising edge at a pin, from
# report_arrival or report_required, with "---" where there is none
proc edge_times {command pin corner} {
  with_output_to_variable text { $command -scene $corner -digits 3 $pin }
  set times {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> from edge rise_early rise_late fall_early fall_late]} {
      fail "unparsed line from $command at [get_full_name $pin]: $line"
    }
    set values [list $rise_early $rise_late $fall_early $fall_late]
    foreach value $values {
      if {$value ne "---" && ![string is double -strict $value]} { fail "unparsed time from $command at [get_full_name $pin]: $line" }
    }
    if {$from ne $::clock || $edge ne "^"} {
      if {[lsort -unique $values] ne "---"} { fail "[get_full_name $pin] has times from ($from $edge), which the budget does not count" }
      continue
    }
    set times [list rise [lrange $values 0 1] fall [lrange $values 2 3]]
  }
  return $times
}

# greater or lesser over both transitions of the early (0) or late (1) times, "" where there are none
proc pick {times column side} {
  set found ""
  foreach {transition pair} $times {
    set value [lindex $pair $column]
    if {$value ne "---"} { set found [$side $found $value] }
  }
  return $found
}

proc by_direction {pins direction} {
  lmap pin $pins { expr {[get_property $pin direction] eq $direction ? $pin : [continue]} }
}

proc constant_text {pin} {
  with_output_to_variable text { report_constant $pin }
  if {[regexp {\s([01])\s*$} $text -> value]} { return "held at $value" }
  return "no arrival from $::clock"
}

# The timer gives no time at a hierarchical pin, so the wire that crosses it counts as outside in
# the latest figures and as inside in the earliest. Each figure then errs toward a tighter budget.
set budget_lines [list [join {mode port direction instance corner outside_max outside_min setup hold mean} "  "]]
set blanks 0
foreach port $ports {
  foreach instance $instances {
    set pin [get_pins $instance/$port]
    set direction [get_property $pin direction]
    set outer_net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $outer_net]]} { fail "$instance/$port joins a port of $top" }
    set outside {}
    foreach other [get_pins -of_objects $outer_net] {
      if {![get_property $other is_hierarchical]} { lappend outside $other; continue }
      set name [get_full_name $other]
      if {$name ne "$instance/$port" && ($direction ne "input" || [get_property $other direction] ne "input")} {
        fail "$instance/$port joins $name of another instance"
      }
    }
    set inside [get_pins -quiet -of_objects [get_nets $instance/$port]]
    if {$direction eq "input"} {
      set drivers [by_direction $outside output]
      set loads [by_direction $inside input]
    } elseif {$direction eq "output"} {
      set drivers [by_direction $inside output]
      set loads [by_direction $outside input]
    } else {
      fail "$instance/$port is neither input nor output"
    }
    if {[llength $drivers] > 1} { fail "$instance/$port has [llength $drivers] drivers" }
    if {$direction eq "input" && ![llength $drivers]} { fail "nothing outside drives $instance/$port" }
    set driver [lindex $drivers 0]

    foreach corner $corners {
      set at [dict get $mean $instance $corner]
      set reasons {}
      set latest ""
      set earliest ""
      if {![llength $drivers]} {
        lappend reasons "nothing inside drives it"
      } elseif {![llength $loads]} {
        lappend reasons "nothing [expr {$direction eq "input" ? "inside" : "outside"}] reads it"
      } elseif {$direction eq "input"} {
        foreach load $loads { set latest [greater $latest [pick [edge_times report_arrival $load $corner] 1 greater]] }
        set earliest [pick [edge_times report_arrival $driver $corner] 0 lesser]
        if {$latest ne ""} { set latest [expr {$latest - $at}] }
        if {$earliest ne ""} { set earliest [expr {$earliest - $at}] }
      } else {
        # required at the driver through each outside load, so that other loads inside don't count
        set driven [edge_times report_arrival $driver $corner]
        set required ""
        set hold ""
        foreach load $loads {
          set arrived [edge_times report_arrival $load $corner]
          dict for {transition pair} [edge_times report_required $load $corner] {
            lassign $pair early late
            if {$early ne "---"} { set hold [greater $hold $early] }
            if {$late eq "---" || ![dict exists $arrived $transition] || ![dict exists $driven $transition]} continue
            set load_late [lindex [dict get $arrived $transition] 1]
            set driver_late [lindex [dict get $driven $transition] 1]
            if {$load_late eq "---" || $driver_late eq "---"} continue
            set required [lesser $required [expr {$late - ($load_late - $driver_late)}]]
          }
        }
        if {$required ne ""} { set latest [expr {$period - $uncertainty(setup) - ($required - $at)}] }
        if {$hold ne ""} { set earliest [expr {$at + $uncertainty(hold) - $hold}] }
      }
      if {[llength $drivers] && [llength $loads] && ($latest eq "" || $earliest eq "")} {
        lappend reasons [constant_text $driver]
      }
      set setup [dict get $through $instance $port max $corner]
      set hold_slack [dict get $through $instance $port min $corner]
      if {($setup eq "" || $hold_slack eq "") && ![llength $reasons]} { lappend reasons "no timed path through it" }
      set figures [lmap value [list $latest $earliest $setup $hold_slack] { slack_text $value }]
      if {"-" in $figures} { incr blanks }
      set row [list $mode $port $direction $instance $corner {*}$figures [format %.1f $at]]
      if {[llength $reasons]} { lappend row [join $reasons ", "] }
      lappend budget_lines [join $row "  "]
    }
  }
}
# the count closes the report, so that a cut one is seen
set rows [expr {[llength $budget_lines] - 1}]
lappend budget_lines "$rows rows"
puts "$rows rows of outside parts, $blanks of them with a \"-\" and its reason"

set handle [open $::env(FLAT_REPORT) w]
puts $handle [join $lines \n]
close $handle
set handle [open $::env(FLAT_PORTS) w]
puts $handle [join $port_lines \n]
close $handle
set handle [open $::env(FLAT_PORT_INSTANCES) w]
puts $handle [join $instance_lines \n]
close $handle
set handle [open $::env(FLAT_PORT_BUDGET) w]
puts $handle [join $budget_lines \n]
close $handle
puts "FLAT PASS [llength $lines] rows in $::env(FLAT_REPORT)"
