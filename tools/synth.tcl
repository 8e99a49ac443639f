set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# design description
proc json_skip {text index} {
  while {[string is space -strict [string index $text $index]]} { incr index }
  return $index
}

proc json_parse {text index} {
  set index [json_skip $text $index]
  set first [string index $text $index]
  if {$first eq "\{"} {
    set value [dict create]
    set index [json_skip $text [expr {$index + 1}]]
    while {[string index $text $index] ne "\}"} {
      lassign [json_parse $text $index] key index
      set index [json_skip $text $index]
      lassign [json_parse $text [expr {$index + 1}]] item index
      dict set value $key $item
      set index [json_skip $text $index]
      if {[string index $text $index] eq ","} { set index [json_skip $text [expr {$index + 1}]] }
    }
    return [list $value [expr {$index + 1}]]
  }
  if {$first eq "\["} {
    set value {}
    set index [json_skip $text [expr {$index + 1}]]
    while {[string index $text $index] ne "\]"} {
      lassign [json_parse $text $index] item index
      lappend value $item
      set index [json_skip $text $index]
      if {[string index $text $index] eq ","} { set index [json_skip $text [expr {$index + 1}]] }
    }
    return [list $value [expr {$index + 1}]]
  }
  if {$first eq "\""} {
    regexp {\A"((?:[^"\\]|\\.)*)"} [string range $text $index end] match body
    return [list [subst -nocommands -novariables $body] [expr {$index + [string length $match]}]]
  }
  regexp {\A[-+0-9.eE]+|\Atrue|\Afalse|\Anull} [string range $text $index end] word
  return [list $word [expr {$index + [string length $word]}]]
}

set handle [open $::env(SYNTH_DESIGN)]
set design [lindex [json_parse [read $handle] 0] 0]
close $handle

# libraries, cells first and macros last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# sources
set include_dirs {}
if {[dict exists $design inc]} { set include_dirs [dict get $design inc] }
set options {}
foreach dir $include_dirs { lappend options -include $dir }
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  dict for {name value} [dict get $design defines] { lappend options -define $name=$value }
}
# modules hardened at their own level stay instances with the ports of their RTL, so that this
# level needs none of their views
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $module }
}
read_rtl -top $top {*}$options [dict get $design files]

if {[dict exists $design reset] && [dict get $design reset] ne "null"} {
  set_reset_inputs [dict get [dict get $design reset] port]
}

# registers stay as written so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# clock gates from register enables, where a build asks for them; their test enables are
# joined to scan_en in the layout
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
}

# nets kept by name, for a reference netlist in which an ECO finds the functions it reads
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
  set_dont_touch [get_nets $::env(SYNTH_KEEP_NETS)]
}

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# a speed grade may ask for more effort
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} { set effort $::env(SYNTH_EFFORT) }
synthesize -effort $effort -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
