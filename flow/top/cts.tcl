source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl

flow_read_design
read_sdc $::env(FLOW_SDC)
flow_set_rc
flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
proc pin_names {iterms} {
  lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }
}

# the core clock's port registers, for the reports, are the first register behind chip_* and
# frame_strobe and the registers that drive mac_*
set port_pins [concat \
  [get_fanout -from [get_ports {chip_* frame_strobe}] -endpoints_only] \
  [get_fanin -to [get_ports {mac_valid mac_data[*] mac_last}] -startpoints_only]]
set port_regs [lsort -unique [lmap pin $port_pins {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || [$term getInst] eq "NULL"} continue
  [$term getInst] getName
}]]

# the core clock's sinks are the partitions' clock pins and every register of the band
set sinks {}
set port_names {}
set band_reg_names {}
set partition_names {}
foreach iterm [[$block findNet clk] getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend sinks $iterm
  set name [[$iterm getInst] getName]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_names $name
  } elseif {$name in $port_regs} {
    lappend port_names $name
  } else {
    lappend band_reg_names $name
  }
}
if {[llength $partition_names] != 8} { error "cts: [llength $partition_names] partition clock pins, 8 expected" }
puts "cts: [llength $sinks] sinks, 8 partitions and [llength $port_names] port registers among them"

# clk drops through the middle channel to the middle of the band, where one buffer starts the
# tree. The port registers hang on the same tree, because the port budgets count from the mean
# arrival of all the core clock's registers.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set root [insert_buffer -buffer_cell $clock_root_cell -load_pins [get_pins [pin_names $sinks]] \
  -location [list $middle_x $middle_y] -buffer_name clk_root -net_name clk_tree]
detailed_placement
set root_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $root]/Y]]]

# the tree of each clock, which counts the partitions' insertion delay from their timing views,
# so the band's registers come out late by as much
clock_tree_synthesis -clk_nets [list $root_net hclk] -root_buf $clock_root_cell \
  -buf_list $clock_cells -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# each clock's chain again, in the order of the built tree
if {[info exists scan_order] && $scan_order eq "clock"} {
  set flops [scan_flops $scan_pairs $scan_exclude]
  set domains {}
  foreach {clock bit} $scan_chains {
    set members [dict create]
    foreach cell [all_registers -clock $clock -cells] { dict set members [[sta::sta_to_db_inst $cell] getName] 1 }
    lappend domains [list $bit] [lmap inst $flops {
      if {![dict exists $members [$inst getName]]} continue
      set inst
    }]
  }
  set stitched [scan_restitch_by_clock scan_in scan_out $domains $::env(FLOW_REPORTS)/scan_chains.txt]
  puts "scan: $stitched flops in [expr {[llength $scan_chains] / 2}] chains along the clock trees"
  puts "scan: [scan_remove_dead_buffers] buffers left driving nothing removed"
}

# timing repair keeps the trees as built, so that the port registers stay at the mean
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $clock_cells} continue
  if {[sta::is_clock [get_pins [$inst getName]/Y]]} { lappend tree_cells [$inst getName] }
}
set_dont_touch [get_cells $tree_cells]
puts "cts: [llength $tree_cells] tree cells kept"

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin {*}[flow_hold_repair_options]
detailed_placement
check_placement
# Timed ends are not checked behind the tree, where the reference pins of the port budgets leave
# the inputs that nothing reads (hburst, hprot, htrans[0]) as unconstrained ends. Placement checks them.
flow_stage_checks placement clocked

# reports
estimate_parasitics -placement
report_cts -out_file $::env(FLOW_REPORTS)/cts_tree.rpt
report_clock_skew -include_internal_latency -digits 1 > $::env(FLOW_REPORTS)/cts_skew.rpt

# least, mean and most clock arrival at a group of clock pins, midway between early and late
proc arrival_spread {iterms clock corner} {
  set values {}
  foreach pin [pin_names $iterms] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend values [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $values]} { error "cts: no arrival of $clock at [llength $iterms] pins" }
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

proc clock_pins {names} {
  lmap name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] isBlock]} { $inst findITerm clk } else { $inst findITerm CLK }
  }
}

set lines [slack_lines]
foreach corner {ss ff} {
  foreach {group names} [list "partition pins" $partition_names "band registers" $band_reg_names \
    "port registers" $port_names] {
    lappend lines [format "%s: clk arrival at %s %.1f / %.1f / %.1f ps (least, mean, most)" $corner $group \
      {*}[arrival_spread [clock_pins $names] clk $corner]]
  }
}
top_report cts.rpt $lines
report_clock_latency -include_internal_latency -digits 1 > $::env(FLOW_REPORTS)/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -corner ss > $::env(FLOW_REPORTS)/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner ff > $::env(FLOW_REPORTS)/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/cts_limits.rpt
flow_save 3_cts
