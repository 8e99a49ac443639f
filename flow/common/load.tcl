# libraries and technology
foreach lef $::env(FLOW_LEFS) { read_lef $lef }

set flow_corners $::env(FLOW_CORNERS)
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib $::env(FLOW_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib $::env(FLOW_LIBS_[string toupper $flow_corners]) { read_liberty $lib }
}

# the checks by which a stage ends, a bound on the clock tree's skew and the options of hold
# repair; the tool's hooks make them binding where the tool has the means
proc flow_stage_checks {args} {}
proc flow_clock_tree_options {max_skew} { return {} }
proc flow_hold_repair_options {} { return {} }

proc flow_read_design {} {
  if {[info exists ::env(FLOW_DB_IN)]} {
    read_db $::env(FLOW_DB_IN)
  } else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
  }
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)]
  }
}

# wire models
proc flow_set_rc {} {
  source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
  # clock nets are built on M5, whose resistance is well below the kit's blended clock value
  set_wire_rc -clock -layer M5
}

proc flow_dont_use {} {
  set_dont_use $::env(FLOW_DONT_USE)
}

# timing, skew and area reports of a stage: setup at the slow corner, hold at the fast one
proc flow_timing_reports {stage} {
  set reports $::env(FLOW_REPORTS)
  report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew capacitance fanout} \
    > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -corner ff -group_path_count 10 > $reports/${stage}_hold_paths.rpt
  report_worst_slack -max -digits 1 > $reports/${stage}_wns.rpt
  report_tns -max -digits 1 >> $reports/${stage}_wns.rpt
  report_worst_slack -min -digits 1 >> $reports/${stage}_wns.rpt
  report_tns -min -digits 1 >> $reports/${stage}_wns.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
  report_design_area > $reports/${stage}_area.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
}

# hold repair with a larger margin on the input ports: their delays are lowered for a second
# pass, and the constraints are read again afterwards
proc flow_repair_hold {clock margin port_margin} {
  repair_timing -hold -hold_margin $margin {*}[flow_hold_repair_options]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min [expr {$margin - $port_margin}] [all_inputs -no_clocks]
  repair_timing -hold -hold_margin $margin {*}[flow_hold_repair_options]
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

proc flow_save {stage} {
  write_db $::env(FLOW_OUT)/$stage.odb
  write_def $::env(FLOW_OUT)/$stage.def
  write_verilog $::env(FLOW_OUT)/$stage.v
}
