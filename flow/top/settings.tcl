# floorplan
# Channels between partitions in a row stay under 12 um. The one between the second and third
# columns carries the clock, reset and frame strobe down from the north edge.
set channel_width 10.8
set margin 4.32
# 14 rows of 2.16 um, whose M4 and M6 tracks the place report sets against the nets across each channel
set band_height 30.24
# 0.432 um keeps partitions on the site and on the M3 and M5 pin tracks, 2.16 um on the rows
set grid_x 0.432
set grid_y 2.16

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set strap_width 0.544
set strap_pitch 10.8
set strap_offset 2.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# scan, with the top's core chain and fabric chain in port bits 16 and 17
set scan_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chains {clk 16 hclk 17}
set scan_strip 20.0
set scan_enable_cell BUFx4_ASAP7_75t_R
set scan_enable_fanout 16
set scan_enable_group 12.0
# reset synchronizers and the first stages of the bridge synchronizers stay out of the chains
set scan_exclude {*_reset_sync.* *_sync.stage1*}

# placement
set place_density 0.60

# clock tree
set clock_root_cell BUFx16f_ASAP7_75t_R
set clock_cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew 30
set clock_cluster_size 24
set hold_margin 10

# fill, one set for each threshold voltage in use, since a filler takes the implant of its row
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# a speed grade sets its own values over these
if {[info exists ::env(FLOW_GRADE_DIR)]} { source $::env(FLOW_GRADE_DIR)/top.tcl }
# so does a build of its own, such as the low-power base
if {[info exists ::env(FLOW_BUILD_DIR)]} { source $::env(FLOW_BUILD_DIR)/top.tcl }
