# keep the reset gates before registers, so that the equivalence checker pairs them with the RTL
set_opt_config -keep_reset_gates 1

# the run ends with these checks, and fails on them under --no-guess
proc flow_stage_checks {args} {
  check_run $args
}

# hold repair of the ends that miss the margin alone, where a build asks for it; by default the
# repair also pads ends that meet the margin narrowly
proc flow_hold_repair_options {} {
  if {[info exists ::hold_repair_misses_only] && $::hold_repair_misses_only} { return -hold_missed_only }
  return {}
}

# the tree builder spends skew on timing unless it is bounded
proc flow_clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}
