# a stage's short report, one line an item
proc top_report {name lines} {
  set path $::env(FLOW_REPORTS)/$name
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts "report $path"
}

# worst setup and hold slack, and setup TNS, at both corners
proc slack_lines {} {
  lmap corner {ss ff} {
    format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
}
