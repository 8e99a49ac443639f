# outline
set outline_utilization 0.54
set outline_aspect 1.4
# frozen outline, derived by the rule above from the synthesis of the 12-lane RTL
set frozen_die {141.264 100.980}
# clock tree, hold and repair buffers on top of the synthesized cells and the scan swap
set outline_growth 0.10
set core_margin 2.16

# placement grid: rows are 0.27 um, and 2.16 um keeps macros on both the rows and the M4 tracks;
# the die's height steps by two rows, so that its top and bottom rails are of opposite nets
set grid_x 0.432
set grid_y 2.16
set die_step_y 0.54

# macros
set macro_halo 2.16
# each chip macro channel is wide enough for rows that take taps (14 um and more) inside the halos
set macro_channel 18.576

# pins
set pin_layers {M3 M5}
set pin_west_share 0.45
set pin_east_start_share 0.55
# clear of the corners, where the top's channel between partitions is at most 12 um
set pin_corner_avoidance 6.0
# one M3 and one M5 pin in each 0.576 um (16 M3 and 12 M5 tracks), so that pins of the two
# layers stand over 0.25 um apart, with at least two free M5 tracks between them
set pin_pair_pitch 0.576
set pin_layer_spacing 0.096
# depth from the edge within which a pin's wire runs straight
set pin_exit_depth 0.4
# M3 and M5 want 72 nm beside a shape wider than 24 nm, as the blockages are
set pin_exit_spacing 0.072
set pin_exit_closed_layers {M2 M4 M6}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# top corridor: one third of the M6 tracks, horizontal and across the full width
set corridor_layer M6
set corridor_share [expr {1.0 / 3.0}]

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# scan
set scan_chains 2
set scan_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
# synchronizer and reset-synchronizer stages stay out of the chains
set scan_exclude {*stage1* *clear1* *clear2*}

# placement and clock tree
set place_density 0.62
set clock_max_skew 30
# hold read flat across the levels came out 4 to 6 ps worse than the block alone; input ports
# get more, as a port path that the flow left 10 ps clear read 2.5 ps short at sign-off
set hold_margin 10
set port_hold_margin 20

# global routing, where detailed routing is tried only from 2 percent of the period late or better
set groute_slack_floor -20

# a speed grade sets its own values over these
if {[info exists ::env(FLOW_GRADE_DIR)]} { source $::env(FLOW_GRADE_DIR)/chan.tcl }
# so does a build of its own, such as the low-power base
if {[info exists ::env(FLOW_BUILD_DIR)]} { source $::env(FLOW_BUILD_DIR)/chan.tcl }
