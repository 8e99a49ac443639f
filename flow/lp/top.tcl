# pins where release 1.1 has them
set pin_template $::env(FLOW_TOP_PIN_TEMPLATE)

# inferred clock gates pass the clock in shift, and the chains follow the built clock trees
set scan_gate_enables 1
set scan_order clock

# Hold repair by default also pads ends that already meet the margin. At the top's global route
# that took 736 buffers for 22 ends under the margin (release 1.1: 442 for 13), so only the ends
# that miss the margin are repaired.
set hold_repair_misses_only 1

# Spare cells: a group within 19 um of every fourth row's points as the stage samples them, so
# that every row point lies within 20 um of a placed group. The band, channels and margins are
# long and narrow and need many groups for few cells, so two smaller mixes alternate along the
# band: inverters, buffers, NAND2, NOR2 and the scan flop in one, the complex gates with an
# inverter for a multiplexer's select in the other. The spare flop stands outside the chains.
set spare_radius 19
set spare_mixes {
  {TIELOx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
   SDFHx1_ASAP7_75t_R}
  {TIELOx1_ASAP7_75t_R INVx4_ASAP7_75t_R BUFx2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
   XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
}
lappend scan_exclude spare_*
