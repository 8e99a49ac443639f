# one chain a clock domain, ordered west to east in strips of the band, up one strip and down the
# next, where every stage inverts the shifted bit because SDFH has only QN
proc top_scan_stitch {pairs exclude chains strip_um order_file} {
  set block [ord::get_db_block]
  set strip [$block micronsToDbu $strip_um]
  set handle [open $order_file w]
  puts $handle "# port bit, position, instance (each stage inverts: SDFH has only QN)"
  set total 0
  foreach {clock bit} $chains {
    set domain [lmap cell [all_registers -clock $clock -cells] { [sta::sta_to_db_inst $cell] getName }]
    set keyed {}
    foreach inst [scan_flops $pairs $exclude] {
      if {[$inst getName] ni $domain} continue
      lassign [$inst getLocation] x y
      set index [expr {$x / $strip}]
      lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] [$inst getName] $inst]
    }
    if {![llength $keyed]} { error "scan: no scan flops on clock $clock" }

    set in_term [$block findBTerm "scan_in\[$bit\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_term connect $previous
    }
    set position 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $entry 3]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [scan_net_of $inst QN]
      puts $handle "$bit $position [$inst getName]"
      incr position
    }

    # the RTL ties the port low, so the tie cell goes and the last stage drives it
    set out_term [$block findBTerm "scan_out\[$bit\]"]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      foreach iterm [$old getITerms] {
        set cell [$iterm getInst]
        if {[string match TIE* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
      }
      if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
    $out_term connect $previous
    puts "scan: chain $bit on $clock, $position flops"
    incr total $position
  }
  close $handle
  return $total
}
