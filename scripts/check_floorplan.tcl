source flow/chan/settings.tcl

# targets of the specification
set aspect_target 1.4
set aspect_tolerance 0.01
set utilization_target 54.0
# the placed design still lacks the clock tree and hold buffers, which add up to 4 points
set utilization_low 50.0
set utilization_high 56.0
set corridor_target [expr {1.0 / 3.0}]
set highest_layer M6
set chains_target 2

set failures 0
proc verdict {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# flow settings against the targets
verdict settings_aspect [expr {abs($outline_aspect - $aspect_target) < 1e-9}] "outline aspect $outline_aspect"
verdict settings_utilization [expr {abs($outline_utilization * 100.0 - $utilization_target) < 1e-9}] \
  "outline utilization $outline_utilization"
verdict settings_corridor [expr {$corridor_share >= $corridor_target - 1e-9 && $corridor_layer eq $highest_layer}] \
  "corridor $corridor_layer share [format %.4f $corridor_share]"
set layer_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
set top_level [[$tech findLayer $highest_layer] getRoutingLevel]
verdict settings_layers [expr {[[$tech findLayer $layer_top] getRoutingLevel] <= $top_level &&
  [[$tech findLayer $clock_top] getRoutingLevel] <= $top_level && $top_layer eq $highest_layer}] \
  "signal $signal_layers, clock $clock_layers"
verdict settings_chains [expr {$scan_chains == $chains_target}] "$scan_chains scan chains"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
verdict aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
  [format "die %.3f x %.3f um, aspect %.4f" $width $height $aspect]

# utilization of the core: cells, taps and macros
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% of a %.1f um2 core, window %.0f to %.0f%%" $utilization $core_area $utilization_low $utilization_high]

# macros: orientation, place and keep-out
foreach inst $macros {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set box [$inst getBBox]
  verdict macro_orientation [expr {[$inst getOrient] in {R0 MY}}] "$name $cell [$inst getOrient]"
  if {$cell eq "fakeram_256x64"} {
    set gap [um [expr {[$core yMax] - [$box yMax]}]]
    verdict macro_north [expr {$gap >= 0 && $gap < $grid_y}] [format "%s %.3f um below the north core edge" $name $gap]
  } else {
    set east [um [expr {[$core xMax] - [$box xMax]}]]
    set south [um [expr {[$box yMin] - [$core yMin]}]]
    verdict macro_south_east [expr {$east >= 0 && $east < $grid_x && $south >= 0 && $south < $grid_y}] \
      [format "%s %.3f um from the east and %.3f um from the south core edge" $name $east $south]
  }
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set b [$other getBBox]
    if {[$b xMin] < $x1 && $x0 < [$b xMax] && [$b yMin] < $y1 && $y0 < [$b yMax]} { incr intruders }
  }
  verdict macro_keepout [expr {$intruders == 0}] "$name: $intruders cells inside its $macro_halo um halo"
}

# pins: south edge, routing layers, groups
set misplaced {}
set wrong_layer {}
set wrong_side {}
set clock_x ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level || [$layer getRoutingLevel] < 1} { lappend wrong_layer "$name [$layer getName]" }
      if {$kind in {POWER GROUND}} continue
      if {[$box yMin] != [$die yMin]} { lappend misplaced $name }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$name eq "clk"} { set clock_x $x }
      if {[regexp {^(chip_|frame_|reg_)} $name] && $x > $width / 2.0} { lappend wrong_side $name }
      if {[regexp {^dec_} $name] && $x < $width / 2.0} { lappend wrong_side $name }
    }
  }
}
verdict pins_south [expr {[llength $misplaced] == 0}] "[llength $misplaced] signal pins off the south edge [lrange $misplaced 0 4]"
verdict pins_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins above $highest_layer [lrange $wrong_layer 0 4]"
verdict pins_groups [expr {[llength $wrong_side] == 0}] \
  "chip, frame and register pins west of the middle, decoder pins east; misplaced [lrange $wrong_side 0 4]"
verdict pins_clock [expr {$clock_x ne "" && abs($clock_x - $width / 2.0) <= 2.0}] "clk at x $clock_x um"

# corridor: a third of the M6 tracks, full width, no shape of any net, and a routing blockage over it
set handle [open $::env(FLOW_OUT)/corridor.txt]
lassign [split [string trim [read $handle]]] layer_name bottom top corridor_tracks tracks
close $handle
set layer [$tech findLayer $layer_name]
set pitch [um [$layer getPitchY]]
set all_tracks [expr {int(floor($height / $pitch))}]
verdict corridor_width [expr {($top - $bottom) / $pitch >= $corridor_target * $all_tracks - 1e-6}] \
  [format "%s %.3f to %.3f um, %d of %d tracks" $layer_name $bottom $top [expr {round(($top - $bottom) / $pitch)}] $all_tracks]
set cy0 [expr {round($bottom * $dbu)}]
set cy1 [expr {round($top * $dbu)}]
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} continue
  if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box yMin] <= $cy0 && [$box yMax] >= $cy1} { set blocked 1 }
}
verdict corridor_blockage $blocked "routing blockage on $layer_name over the corridor"
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
      } elseif {[$sbox getTechLayer] ne $layer} continue
      if {[$sbox yMin] < $cy1 && $cy0 < [$sbox yMax]} { lappend shapes [$net getName] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[$shape getTechLayer] ne $layer} continue
      if {[$shape yMin] < $cy1 && $cy0 < [$shape yMax]} { lappend shapes [$net getName] }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      if {[$box yMin] < $cy1 && $cy0 < [$box yMax]} { lappend shapes [$bterm getName] }
    }
  }
}
verdict corridor_empty [expr {[llength $shapes] == 0}] "[llength $shapes] shapes inside [lsort -unique [lrange $shapes 0 9]]"

# nothing above the top layer
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
}
verdict layers_top [expr {[llength $high] == 0}] "[llength $high] shapes above $highest_layer"

# scan: two chains from scan_in to scan_out through every scan flop once
set scan_masters [dict values $scan_pairs]
set plain_masters [dict keys $scan_pairs]
set scan_count 0
set plain_left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set excluded 0
  foreach pattern $scan_exclude { if {[string match $pattern [$inst getName]]} { set excluded 1 } }
  if {$master in $scan_masters && !$excluded} { incr scan_count }
  if {$master in $plain_masters} { lappend plain_left [$inst getName] }
}
set unexcluded {}
foreach name $plain_left {
  set listed 0
  foreach pattern $scan_exclude { if {[string match $pattern $name]} { set listed 1 } }
  if {!$listed} { lappend unexcluded $name }
}
verdict scan_swapped [expr {$scan_count > 0 && [llength $unexcluded] == 0}] \
  "$scan_count scan flops, [llength $plain_left] plain flops left, [llength $unexcluded] of them not excluded"

# chains as the placement stage stitched them; a build that stitches them again along the clock
# tree keeps that order in a file of its own
set order_file scan_chains.txt
if {[info exists scan_order] && $scan_order eq "clock"} { set order_file scan_chains_place.txt }
set handle [open $::env(FLOW_OUT)/$order_file]
set chain_members [dict create]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} { error "check_floorplan: unread line '$line'" }
  dict lappend chain_members $chain $name
}
close $handle
# repair may hang a chain link behind buffers and inverter pairs: follow them, counting inversions
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match HB* $master]} { return 0 }
  if {[string match INV* $master]} { return 1 }
  return ""
}
proc source_behind_repeaters {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set kind [repeater_kind $inst]
    if {$kind eq ""} { return [list "[$inst getId]/[[$driver getMTerm] getName]" $inversions] }
    incr inversions $kind
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
proc reaches_port {net port inversions depth} {
  if {$depth > 64} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port && $inversions % 2 == 0} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind eq ""} continue
    if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {$inversions + $kind}] [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}

set listed_total 0
set broken {}
dict for {chain members} $chain_members {
  incr listed_total [llength $members]
  set previous "scan_in\[$chain\]"
  set last ""
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend broken "$name missing"; break }
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL"} { lappend broken "$name SI"; break }
    lassign [source_behind_repeaters $si] source inversions
    if {$source ne $previous || $inversions % 2} { lappend broken "$name SI"; break }
    set previous "[$inst getId]/QN"
    set last $inst
  }
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]" 0 0]} {
    lappend broken "scan_out\[$chain\]"
  }
}
verdict scan_chains [expr {[dict size $chain_members] == $chains_target && [llength $broken] == 0}] \
  "[dict size $chain_members] chains, broken at [lrange $broken 0 4]"
verdict scan_count [expr {$listed_total == $scan_count}] "$listed_total flops in the chains, $scan_count scan flops"
set sizes [lmap {chain members} $chain_members { llength $members }]
verdict scan_balance [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] <= 1}] "chain lengths $sizes"

if {$failures} { error "check_floorplan: $failures checks failed" }
puts "check_floorplan: all checks passed"
