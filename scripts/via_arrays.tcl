# supply vias with their bottom on one layer, counted by rows and columns of cuts and by the
# size of their pad on that layer
source flow/common/load.tcl
flow_read_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottom $::env(VIA_BOTTOM)
set counts {}
set total 0

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set definition [$box getBlockVia]
      if {$definition eq "NULL"} { set definition [$box getTechVia] }
      if {[[$definition getBottomLayer] getName] ne $bottom} continue
      set rows {}
      set columns {}
      set pad ""
      foreach shape [$definition getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq $bottom} {
          set pad [format "%.3f x %.3f um" [expr {[$shape getDX] / double($dbu)}] [expr {[$shape getDY] / double($dbu)}]]
        } elseif {[[$shape getTechLayer] getType] eq "CUT"} {
          dict set rows [$shape yMin] 1
          dict set columns [$shape xMin] 1
        }
      }
      if {$pad eq "" || ![dict size $rows]} { error "via [$definition getName] has no $bottom pad or no cut" }
      dict incr counts "[dict size $rows] row(s) x [dict size $columns] column(s) of cuts, $bottom pad $pad"
      incr total
    }
  }
}

if {!$total} { error "no supply via with its bottom on $bottom" }
puts "via arrays with bottom layer $bottom: $total"
dict for {shape count} $counts { puts [format "  %6d  %s" $count $shape] }
