# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M6 strap pairs
# The corridor holds no M6, so the M5 straps alone carry the supply across it. A strap pair is
# kept just outside each of its edges, six pitches apart, because that bridge sets the drop.
set strap_width 0.288
set strap_spacing 0.096
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set corridor_clearance 0.1
set m6_pitch [expr {0.064 * ceil(($corridor_top - $corridor_bottom + $pair_height + 2 * $corridor_clearance) / 6 / 0.064)}]
set edge_gap [expr {(6 * $m6_pitch - ($corridor_top - $corridor_bottom) - $pair_height) / 2}]
set first_centre [expr {$corridor_bottom - $edge_gap - $pair_height + $strap_width / 2}]
set m6_offset [expr {fmod($first_centre - [lindex $core 1], $m6_pitch)}]
puts [format "grid: M6 pitch %.3f um, offset %.3f um, %.3f um clear of the corridor" $m6_pitch $m6_offset $edge_gap]

# standard cells: M1 and M2 rails under M5 and M6 straps; the M6 straps are the partition's supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.184 -offset 1.296
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
# the stacks down to the rails keep to three cuts across, so that most of the M3 under a strap stays free
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply bars meet the M5 straps that cross them, by one row of cuts
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1

pdngen

# The grid generator gives these vias an M4 pad as tall as the bar, 96 nm or four times the
# minimum width, which the deck forbids (M4.W.3) since the SRAMs have no layout for the pad to
# merge with. Each via over a bar is replaced by a copy whose M4 pad is only as tall as its cuts.
proc cut_height {via} {
  set top 0
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getType] eq "CUT"} { set top [expr {max($top, [$shape yMax])}] }
  }
  return $top
}

proc trim_bar_vias {} {
  set block [ord::get_db_block]
  set copies {}
  set count 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        set half [cut_height $via]
        set pad [lindex [lmap shape [$via getBoxes] {
          expr {[[$shape getTechLayer] getName] eq "M4" ? $shape : [continue]}
        }] 0]
        if {[$pad getDY] <= 2 * $half} continue
        set name [$via getName]_cut_pad
        if {![dict exists $copies $name]} {
          set copy [odb::dbVia_create $block $name]
          foreach shape [$via getBoxes] {
            if {$shape eq $pad} {
              odb::dbBox_create $copy [$shape getTechLayer] [$shape xMin] [expr {-$half}] [$shape xMax] $half
            } else {
              odb::dbBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
          }
          dict set copies $name $copy
        }
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [dict get $copies $name] $x $y $type
        incr count
      }
    }
  }
  return $count
}

puts "grid: [trim_bar_vias] vias over SRAM supply bars given pads as tall as their cuts"
