# flops are LVT only, so the scan twins are too
set scan_pairs {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# fill for every threshold voltage in use
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# the ECO stage repairs what is left under these slacks
set eco_setup_margin 10
set eco_hold_margin 5

# pins where release 1.0 has them
set pin_template $::env(FLOW_TOP_PIN_TEMPLATE)
