# flops are LVT only, so the scan twins are too
set scan_pairs {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# detailed routing from 2 percent of the period late or better
set groute_slack_floor -17

# pins where release 1.0 has them
set pin_template $::env(FLOW_PIN_TEMPLATE)

# the ECO stage repairs what is left under these slacks
set eco_setup_margin 10
set eco_hold_margin 5
