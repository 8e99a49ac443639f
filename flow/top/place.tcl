source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl
source flow/top/scan.tcl

flow_read_design
read_sdc $::env(FLOW_SDC)
flow_set_rc
flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Each column's band registers and the decoder stations of its two partitions stay in the band
# between the column's partitions, since the partition's port budgets hold only for short band
# wires. The placer had put the west column's reset register and a station 200 um east of their
# pins. Each region takes the middle third of the band's height, so that the rest of the band
# keeps room for the logic that is shared: regions of the band's full height left it 118% full,
# and narrow ones, one before each pin group, crowded the routing.
proc column_region {name instance prefixes} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[$block findInst $instance] getBBox]
  set third [expr {[$core dy] / 3}]
  set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
  set bottom [expr {[$core yMin] + $third / $row * $row}]
  set top [expr {[$core yMax] - $third / $row * $row}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} { error "place: no instance for region $name" }
  return $count
}

foreach column {0 1 2 3} {
  set lower [expr {$column + 4}]
  set count [column_region column_$column u_chan$column [list "g_column\[$column\].u_column." \
    "g_stream\[$column\].u_station." "g_stream\[$column\].stream_reset_n" \
    "g_stream\[$lower\].u_station." "g_stream\[$lower\].stream_reset_n"]]
  puts "place: $count band and station registers of column $column between its partitions"
}

# first placement, then the chains by location, and placement again from there, in which
# scan_en is held back from the placer's buffering
global_placement -density $place_density
set stitched [top_scan_stitch $scan_pairs $scan_exclude $scan_chains $scan_strip $::env(FLOW_REPORTS)/scan_chains.txt]
puts "scan: $stitched flops stitched"
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -incremental -density $place_density
unset_dont_touch [get_nets scan_en]

# A tree for scan_en, which the functional case analysis hides from repair. It is built on the
# flops' final places, because timing-driven placement can carry a flop far from its group.
set levels [scan_enable_tree scan_en $scan_enable_cell $scan_enable_fanout $scan_enable_group]
puts "scan: scan_en tree of $levels levels"

# The tree is kept as built, because repair sees scan_en only as a constant in both modes and
# resized and merged its buffers until the SE pins missed their slew. The port's own net stays open.
set_dont_touch [get_cells scan_en_tree_*]
set_dont_touch [get_nets scan_en_tree_*]

# spare cells in free stretches of the rows, ahead of legalization
if {[info exists spare_mixes]} {
  lassign [spare_insert spare $spare_radius $spare_mixes] groups cells
  puts "spares: $cells cells in $groups groups"
}

# repair in the band, with a buffer at every port
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
detailed_placement
repair_timing -setup -setup_margin 20
detailed_placement
check_placement

# checks, in which rst_n needs no input delay, as it is asynchronous and has a maximum delay
if {![check_setup_report $::env(FLOW_REPORTS)/place_constraints.rpt -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  error "place: constraints leave endpoints or clocks untimed; see place_constraints.rpt"
}
check_supply_pins
flow_stage_checks placement power_grid timed

# reports
estimate_parasitics -placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_area [expr {[$core dx] * double([$core dy]) / pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / pow([$block getDbUnitsPerMicron], 2)}]
}
set lines [slack_lines]
lappend lines [format "band utilization %.1f%% (%.1f of %.1f um2, taps included)" \
  [expr {100.0 * $cell_area / $band_area}] $cell_area $band_area]

# horizontal wires across the band at each channel, against the band's M4 and M6 tracks
set dbu [$block getDbUnitsPerMicron]
set tracks 0
foreach layer {M4 M6} {
  set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitchY]
  incr tracks [expr {[$core dy] / $pitch}]
}
set cuts [lsort -real [lmap inst [get_cells -filter "ref_name == scdma_chan"] {
  set name [get_full_name $inst]
  if {![regexp {^u_chan[123]$} $name]} continue
  expr {[[[$block findInst $name] getBBox] xMin] / double($dbu) - $channel_width / 2.0}
}]]
foreach cut $cuts {
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set xs [lmap iterm [$net getITerms] { lindex [$iterm getAvgXY] 1 }]
    foreach bterm [$net getBTerms] { lappend xs [lindex [$bterm getFirstPinLocation] 1] }
    if {[llength $xs] < 2} continue
    if {[tcl::mathfunc::min {*}$xs] < $cut * $dbu && [tcl::mathfunc::max {*}$xs] > $cut * $dbu} { incr crossing }
  }
  lappend lines [format "channel at x %.1f um: %d nets cross the band, on %d M4 and M6 tracks (%.0f%%)" \
    $cut $crossing $tracks [expr {100.0 * $crossing / $tracks}]]
}
top_report place.rpt $lines
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner ss > $::env(FLOW_REPORTS)/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/place_limits.rpt
flow_save 2_place

# overflow estimate, from a global route that is not kept
tee -file $::env(FLOW_REPORTS)/place_congestion.rpt {global_route -verbose -allow_congestion}
