# keep the reset gates before registers, so that the equivalence checker pairs them with the RTL
set_opt_config -keep_reset_gates 1

# the run ends with these checks, and fails on them under --no-guess
proc flow_stage_checks {args} {
  check_run $args
}

# the tree builder spends skew on timing unless it is bounded
proc flow_clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}
