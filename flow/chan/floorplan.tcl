source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/chan/settings.tcl

flow_read_design
read_sdc $::env(FLOW_SDC)
flow_set_rc
flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# outline from the synthesized area
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set plain [$master getName]
  if {[dict exists $scan_pairs $plain] && ![scan_excluded [$inst getName] $scan_exclude]} {
    set twin [$db findMaster [dict get $scan_pairs $plain]]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
set needed [expr {($cell_area + $scan_area) * (1.0 + $outline_growth) + $macro_area}]
set core_target [expr {$needed / $outline_utilization}]

# die height h with (aspect h - 2 margin)(h - 2 margin) = core area, to the nearest step
set a $outline_aspect
set m $core_margin
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set height [expr {round($height / $die_step_y) * $die_step_y}]
set width [expr {round($a * $height / $grid_x) * $grid_x}]
puts [format "outline: cells %.1f um2, scan swap %.1f, macros %.1f, needed %.1f, core target %.1f" \
  $cell_area $scan_area $macro_area $needed $core_target]
puts [format "outline: derived die %.3f x %.3f um, aspect %.4f" $width $height [expr {$width / $height}]]

# the outline is frozen, so the derived one is only reported beside it
lassign $frozen_die width height
set core [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
puts [format "outline: frozen die %.3f x %.3f um, %.1f um2, utilization %.1f%% of the core" $width $height \
  [expr {$width * $height}] [expr {100.0 * $needed / (($width - 2 * $m) * ($height - 2 * $m))}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site asap7sc7p5t
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl

# chip macros along the north edge: MY | channel | R0 | channel | R0, so that the first
# channel takes the pins of two macros and the second those of the third
proc snap {value step} { expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0} }
proc snap_up {value step} { expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0} }
set chip_rams [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
if {[llength $chip_rams] != 3} { error "floorplan: [llength $chip_rams] chip macros, 3 expected" }
set x [lindex $core 0]
foreach name $chip_rams orient {MY R0 R0} {
  set master [[$block findInst $name] getMaster]
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set y [snap [expr {[lindex $core 3] - [$master getHeight] / double($dbu)}] $grid_y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set x [snap_up [expr {$x + $macro_width + $macro_channel}] $grid_x]
}

# decision memory in the south-east corner, pins facing west to the decoder
set decision_ram [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]
if {[llength $decision_ram] != 1} { error "floorplan: [llength $decision_ram] decision memories, 1 expected" }
set master [[$block findInst $decision_ram] getMaster]
set decision_x [snap [expr {[lindex $core 2] - [$master getWidth] / double($dbu)}] $grid_x]
place_macro -macro_name $decision_ram -location [list $decision_x [lindex $core 1]] -orientation R0 -exact
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# no M5 over the macros' pin columns: the decision memory's pins stand 0.144 um apart, and
# vias dropped onto them from M5 break the cut spacing, so pins are reached along M4
set m5 [[$db getTech] findLayer M5]
set column_margin [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set x0 ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  odb::dbObstruction_create $block $m5 [expr {$x0 - $column_margin}] $y0 [expr {$x1 + $column_margin}] $y1
}

# pins on the south edge: chip, frame, register and scan ports west, decoder ports east, clock in the middle
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set west_end [expr {$pin_west_share * $width}]
set east_start [expr {$pin_east_start_share * $width}]
set east_end [expr {$decision_x - $macro_halo}]
set_io_pin_constraint -region "bottom:0-$west_end" \
  -pin_names [port_names {chip_* frame_* reg_* rst_n scan_*}]
set_io_pin_constraint -region "bottom:$east_start-$east_end" -pin_names [port_names {dec_*}]
place_pin -pin_name clk -layer M5 -location [list [snap [expr {$width / 2.0}] 0.048] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance $pin_corner_avoidance \
  -exclude left:* -exclude right:* -exclude top:*

# The pin placer keeps the pins of one layer apart but lets an M3 pin and an M5 pin share an x,
# and the top's router then cannot reach both. Its order is kept, and each group moves onto
# pairs of slots around its old centre: an M3 track, then the M5 track nearest half a pair on.
lassign $pin_layers low_layer high_layer
proc track_xs {layer} {
  set block [ord::get_db_block]
  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridX
}
proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} { set best $value }
  }
  return $best
}
proc first_from {values limit} {
  foreach value $values {
    if {$value >= $limit} { return $value }
  }
  error "floorplan: no track from [expr {$limit / double($::dbu)}] um on"
}
set low_tracks [track_xs $low_layer]
set high_tracks [track_xs $high_layer]
set pair [expr {round($pin_pair_pitch * $dbu)}]
foreach {patterns start end} [list {chip_* frame_* reg_* rst_n scan_*} $pin_corner_avoidance $west_end \
  {dec_*} $east_start $east_end] {
  set pins {}
  foreach name [port_names $patterns] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend pins [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set pins [lsort -integer -index 1 $pins]
  set centre [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / double([llength $pins])}]
  set span [expr {(([llength $pins] + 1) / 2) * $pair}]
  set first [expr {max(round($start * $dbu), min(round($end * $dbu) - $span, round($centre - $span / 2.0)))}]
  if {$first + $span > round($end * $dbu)} {
    error "floorplan: [llength $pins] pins of $patterns take [expr {$span / double($dbu)}] um, more than $start to $end um"
  }
  set low_x [first_from $low_tracks $first]
  set index 0
  foreach pin $pins {
    set x [expr {$low_x + ($index / 2) * $pair}]
    set layer $low_layer
    if {$index % 2} {
      set x [nearest $high_tracks [expr {$x + $pair / 2}]]
      set layer $high_layer
    }
    place_pin -pin_name [lindex $pin 0] -layer $layer -location [list [expr {$x / double($dbu)}] 0] -force_to_die_boundary
    incr index
  }
}
# a speed grade keeps the pins of the release that it follows
if {[info exists pin_template]} { pins_from_template $pin_template }
check_pin_spacing $pin_layer_spacing

# A wire that jogs at a pin stands too close to the top's wire that lands on it, so each pin's
# wire leaves it straight into the die: near the edge the pin layers are kept free of wires but
# for a lane over each of their pins, one wire wide with the spacing of wide metal on either side.
proc pin_exit_lanes {layer_name depth spacing} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set lanes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        lappend lanes [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
      }
    }
  }
  set x [[$block getDieArea] xMin]
  set count 0
  foreach lane [lsort -integer -index 0 $lanes] {
    lassign $lane low high
    if {$low > $x} {
      odb::dbObstruction_create $block $layer $x 0 $low $depth
      incr count
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [[$block getDieArea] xMax]} {
    odb::dbObstruction_create $block $layer $x 0 [[$block getDieArea] xMax] $depth
    incr count
  }
  return [list [llength $lanes] $count]
}
foreach layer_name $pin_layers {
  lassign [pin_exit_lanes $layer_name [expr {round($pin_exit_depth * $dbu)}] \
    [expr {round($pin_exit_spacing * $dbu)}]] lanes blocks
  puts "pins: $lanes exit lanes on $layer_name, $blocks blockages $pin_exit_depth um deep between them"
}
# the layers between and beside them are closed there, so that no via sits at a pin
foreach layer_name $pin_exit_closed_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] 0 0 \
    [expr {round($width * $dbu)}] [expr {round($pin_exit_depth * $dbu)}]
}

# taps, with rows cut back by the macro halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# top corridor: whole M6 tracks, centred on the die, one third of the die's M6 tracks
set layer [[$db getTech] findLayer $corridor_layer]
set pitch [expr {[$layer getPitchY] / double($dbu)}]
set tracks [expr {int(floor($height / $pitch))}]
set corridor_tracks [expr {int(ceil($tracks * $corridor_share))}]
set first_track [expr {($tracks - $corridor_tracks) / 2}]
set corridor_bottom [expr {$first_track * $pitch}]
set corridor_top [expr {($first_track + $corridor_tracks) * $pitch}]
puts [format "corridor: %s tracks %d of %d, y %.3f to %.3f um" $corridor_layer $corridor_tracks $tracks \
  $corridor_bottom $corridor_top]
set corridor_box [list 0 [expr {round($corridor_bottom * $dbu)}] [expr {round($width * $dbu)}] \
  [expr {round($corridor_top * $dbu)}]]

# power grid, then no supply shape left in the corridor
source flow/chan/pdn.tcl
lassign $corridor_box cx0 cy0 cx1 cy1
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        if {$corridor_layer ni $names} continue
      } elseif {[[$sbox getTechLayer] getName] ne $corridor_layer} continue
      if {[$sbox xMin] < $cx1 && $cx0 < [$sbox xMax] && [$sbox yMin] < $cy1 && $cy0 < [$sbox yMax]} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $corridor_layer} continue
      if {[$box xMin] < $cx1 && $cx0 < [$box xMax] && [$box yMin] < $cy1 && $cy0 < [$box yMax]} {
        odb::dbBox_destroy $box
        incr removed
      }
    }
  }
}
puts "corridor: $removed supply shapes and pins removed"

# the router keeps out of the corridor on M6
odb::dbObstruction_create $block $layer {*}$corridor_box
set handle [open $::env(FLOW_OUT)/corridor.txt w]
puts $handle "$corridor_layer $corridor_bottom $corridor_top $corridor_tracks $tracks"
close $handle

# scan flops
set swapped [scan_swap $scan_pairs $scan_exclude scan_en]
puts "scan: $swapped flops swapped"
if {[info exists scan_gate_enables]} {
  puts "scan: [scan_gate_test_enables scan_en] clock gate test enables joined to scan_en"
}
global_connect

# checks
check_macros {R0 MY}
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
flow_stage_checks power_grid
flow_save 1_floorplan

# early abstract for the top, with the corridor open to its routing
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $layer} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef $::env(FLOW_OUT)/$::env(FLOW_TOP)_floorplan.lef
