# pins where release 1.1 has them
set pin_template $::env(FLOW_PIN_TEMPLATE)

# inferred clock gates pass the clock in shift, and the chains follow the built clock tree
set scan_gate_enables 1
set scan_order clock

# Hold repair keeps its padding of ends near the margin here: repaired for misses only, the
# partition's worst hold fell from 10.1 ps on the global routes to 0.6 ps after detailed routing,
# short of what flat timing across the levels takes off a block's hold.

# Spare cells: a group within 18 um of every fourth row's points as the stage samples them, so
# that every row point lies within 20 um of a placed group. The spare flop is a scan flop, so that
# an ECO can join it to a chain, and it stands outside the chains until then. The kit has no
# two-input multiplexer, so AO22 with an inverter on the select serves as one.
set spare_radius 18
set spare_mixes {
  {TIELOx1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
   NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
}
lappend scan_exclude spare_*
