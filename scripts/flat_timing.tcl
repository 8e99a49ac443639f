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
set port_lines {}
set instance_lines {}
foreach port [lsort -dictionary [lmap pin [get_pins [lindex $instances 0]/*] { get_property $pin lib_pin_name }]] {
  if {$port eq "clk"} continue
  set worst_row {"" "" "" ""}
  foreach instance $instances {
    set net [get_nets $instance/$port]
    set row {}
    foreach {delay corner} {max ss max ff min ss min ff} {
      set slack ""
      if {[llength [get_pins -quiet -of_objects $net]]} { set slack [worst through $net $delay $corner] }
      lappend row $slack
    }
    lappend instance_lines [join [list $mode $port $instance {*}[lmap slack $row { slack_text $slack }]] "  "]
    set worst_row [lmap old $worst_row slack $row { lesser $old $slack }]
  }
  lappend port_lines [join [list $mode $port {*}[lmap slack $worst_row { slack_text $slack }]] "  "]
}

set handle [open $::env(FLAT_REPORT) w]
puts $handle [join $lines \n]
close $handle
set handle [open $::env(FLAT_PORTS) w]
puts $handle [join $port_lines \n]
close $handle
set handle [open $::env(FLAT_PORT_INSTANCES) w]
puts $handle [join $instance_lines \n]
close $handle
puts "FLAT PASS [llength $lines] rows in $::env(FLAT_REPORT)"
