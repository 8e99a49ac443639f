source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl

flow_read_design

# scan flops in place of the plain ones, ahead of the constraints that name some of them, with
# the chains stitched after the first placement
set swapped [scan_swap $scan_pairs $scan_exclude scan_en]
puts "scan: $swapped flops swapped"
if {[info exists scan_gate_enables]} {
  puts "scan: [scan_gate_test_enables scan_en] clock gate test enables joined to scan_en"
}

read_sdc $::env(FLOW_SDC)
flow_set_rc
flow_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc snap_up {value step} { expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0} }

# die from the partition outline, with four columns and three channels across and two rows and the band up
set chan_master [$db findMaster scdma_chan]
set chan_width [microns [$chan_master getWidth]]
set chan_height [microns [$chan_master getHeight]]
set column_pitch [snap_up [expr {$chan_width + $channel_width}] $grid_x]
set channel [expr {$column_pitch - $chan_width}]
if {$channel > 12.0} { error "floorplan: channel of $channel um between partitions, over 12 um" }
set band_bottom [snap_up [expr {$margin + $chan_height}] $grid_y]
set band_top [expr {$band_bottom + $band_height}]
set upper_y [snap_up $band_top $grid_y]
set width [expr {2 * $margin + 3 * $column_pitch + $chan_width}]
set height [snap_up [expr {$upper_y + $chan_height + $margin}] $grid_y]
puts [format "floorplan: partition %.3f x %.3f um, channel %.3f um, band %.3f to %.3f um, die %.3f x %.3f um" \
  $chan_width $chan_height $channel $band_bottom $band_top $width $height]

# partitions, on a first core over the whole die, the upper row in R0 and the lower in MX so that
# every pin edge faces the band
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set lower_y [expr {$band_bottom - $chan_height}]
foreach inst [get_cells -filter "ref_name == scdma_chan"] {
  set name [get_full_name $inst]
  if {![regexp {^u_chan([0-7])$} $name -> index]} { error "floorplan: no place for partition $name" }
  set x [expr {$margin + ($index % 4) * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $lower_y] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# then rows and core in the band alone, because a channel or margin row would be too short for taps
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $band_bottom - 1e-6 || [microns [$box yMax]] > $band_top + 1e-6} {
    odb::dbRow_destroy $row
  }
}
$block setCoreArea [odb::Rect [$block micronsToDbu $margin] [$block micronsToDbu $band_bottom] \
  [$block micronsToDbu [expr {$width - $margin}]] [$block micronsToDbu $band_top]]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/top/grid.tcl

# clock, reset and frame strobe pins at the middle of the north edge, over the middle channel,
# chips and scan west, and the MAC link and AHB-Lite east, within the band's height
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
set middle [expr {$width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list [snap_up $middle 0.048] $height] -force_to_die_boundary
set_io_pin_constraint -region "top:[expr {$middle - 4.0}]-[expr {$middle + 4.0}]" \
  -pin_names [port_names {rst_n frame_strobe}]
set_io_pin_constraint -region "left:[expr {$band_bottom + 1.0}]-[expr {$band_top - 1.0}]" \
  -pin_names [port_names {chip_* scan_*}]
set_io_pin_constraint -region "right:[expr {$band_bottom + 1.0}]-[expr {$band_top - 1.0}]" \
  -pin_names [port_names {mac_* h*}]
place_pins -hor_layers {M4 M6} -ver_layers M5

# a speed grade keeps the pins of the release that it follows
if {[info exists pin_template]} { pins_from_template $pin_template }

global_connect

# checks, with the constraints left until the chains are stitched
check_supply_pins
flow_stage_checks power_grid
set faults {}
set grid [[$db getTech] getManufacturingGrid]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $edges x0 y0 x1 y1
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
    lappend faults "[$inst getName] outside the die"
  }
  if {$x0 % [$block micronsToDbu $grid_x] || $x0 % $grid || $y0 % $grid} {
    lappend faults "[$inst getName] off the grid"
  }
  foreach {other edges_other} $boxes {
    lassign $edges_other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { lappend faults "[$inst getName] overlaps $other" }
  }
  lappend boxes [$inst getName] $edges
}
if {[llength $faults]} { error "floorplan: [join $faults {; }]" }

set lines [list [format "die %.3f x %.3f um, band %.3f to %.3f um, channel %.3f um" \
  $width $height $band_bottom $band_top $channel]]
foreach name [lsort [dict keys $boxes]] {
  set inst [$block findInst $name]
  lappend lines [format "%s %s %.3f %.3f" $name [$inst getOrient] {*}[lmap v [$inst getLocation] { microns $v }]]
}
top_report floorplan.rpt $lines
flow_save 1_floorplan
