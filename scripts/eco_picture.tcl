# the region of an ECO: its cells and nets highlighted, framed by their extent
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set xs {}
set ys {}
foreach name $::env(PICTURE_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture: no cell $name" }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  select -type Inst -name "^[string map {. \\. [ \\[ ] \\] $ \\$} $name]\$" -highlight 0
}
foreach pattern $::env(PICTURE_NETS) {
  select -type Net -name $pattern -highlight 1
}

set margin [expr {$::env(PICTURE_MARGIN_UM) * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]
puts "picture: area $x0 $y0 $x1 $y1 um"
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.02 $::env(FLOW_PICTURE)
