add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band rails tie straight to the M7 straps, which run over the whole die and are the top's supply pins
define_pdn_grid -name band -voltage_domains CORE -pins M7
add_pdn_stripe -grid band -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid band -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid band -layer M7 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid band -layers {M1 M2}
add_pdn_connect -grid band -layers {M2 M7}

# partitions, whose M6 supply straps join the M7 straps above them
# the V6 cuts get a pitch of their own, since at the default one they stand closer than the deck
# allows
define_pdn_grid -name partitions -macro -cells scdma_chan -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
