add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap pairs
# The IR analysis draws a partition's current from the middle of each of its M6 straps, so a
# VSS and VDD pair stands on the centre line of every partition. The pitch divides the column
# pitch, so all eight partitions see the same grid.
set straps_per_column [expr {round($column_pitch / $strap_pitch)}]
set pair_pitch [expr {round(1000.0 * $column_pitch / $straps_per_column) / 1000.0}]
set pair_spacing 0.096
set first_centre [expr {$margin + $chan_width / 2 - ($strap_width + $pair_spacing) / 2}]
set pair_offset [expr {fmod($first_centre - $margin, $pair_pitch)}]
puts [format "grid: M7 pair pitch %.3f um, %d to a column, offset %.3f um" $pair_pitch $straps_per_column $pair_offset]

# band rails tie straight to the M7 straps, which run over the whole die and are the top's supply pins
define_pdn_grid -name band -voltage_domains CORE -pins M7
add_pdn_stripe -grid band -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid band -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid band -layer M7 -width $strap_width -spacing $pair_spacing -pitch $pair_pitch \
  -offset $pair_offset -extend_to_boundary
add_pdn_connect -grid band -layers {M1 M2}
# The band's stacks keep to four cuts across, since full-width ones under each pair blocked M3.
# Their V6 cuts take the partitions' wider pitch, because the default one breaks the deck's V6 spacing.
add_pdn_connect -grid band -layers {M2 M7} -max_columns 4 -cut_pitch {0.34 0.08}

# partitions, whose M6 supply straps join the M7 straps above them
# the V6 cuts get a pitch of their own, since at the default one they stand closer than the deck
# allows
define_pdn_grid -name partitions -macro -cells scdma_chan -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
