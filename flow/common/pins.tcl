# Each signal pin takes the layer and shape that a template floorplan's DEF gives it, so that a new
# netlist keeps the pins of the layout it follows. Every pin of the template stands in orientation N.
proc pins_from_template {template} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $template]
  set text [read $handle]
  close $handle
  set placed 0
  foreach {match name layer x0 y0 x1 y1 x y orient} [regexp -all -inline -- \
    {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} \
    [lindex [regexp -inline {PINS \d+ ;(.*?)END PINS} $text] 1]] {
    if {$orient ne "N"} { error "pins: $name of $template has orientation $orient" }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of $template is not a port" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  set signals [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getSigType }] SIGNAL]]
  if {$placed != $signals} { error "pins: $placed of $signals signal pins found in $template" }
  puts "pins: $placed pins placed as in $template"
}
