# times in ps, capacitances in fF

# core clock, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, at the shift rate
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan shift mode, enable held high
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the partition's SRAMs have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains of the partitions and of the top's core domain (bits 0 to 16), a third of the
# period outside on either side
set outside [at_mean_arrival clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$outside -min 0 $core_scan_in
set_input_delay {*}$outside -max 3000 $core_scan_in
set_output_delay {*}$outside -min 0 $core_scan_out
set_output_delay {*}$outside -max 3000 $core_scan_out

# functional ports keep their budgets, though they carry nothing while the chains shift
set mac_outputs [get_ports {mac_valid mac_data[*] mac_last}]
set_input_delay {*}$outside -min 0 [get_ports chip_*]
set_input_delay {*}$outside -max 400 [get_ports chip_*]
set_input_delay {*}$outside -min 0 [get_ports frame_strobe]
set_input_delay {*}$outside -max 450 [get_ports frame_strobe]
set_input_delay {*}$outside -min 0 [get_ports mac_ready]
set_input_delay {*}$outside -max 500 [get_ports mac_ready]
set_output_delay {*}$outside -min 0 $mac_outputs
set_output_delay {*}$outside -max 550 $mac_outputs

# the fabric domain's scan chain (bit 17)
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[17]}]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[17]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[17]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[17]}]

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$outside -min 0 $ahb_inputs
set_input_delay {*}$outside -max 1000 $ahb_inputs
set_output_delay {*}$outside -min 0 $ahb_outputs
set_output_delay {*}$outside -max 1200 $ahb_outputs

# The fabric reset releases with the pin, which the bus deasserts on an hclk edge, so it is
# timed as an AHB-Lite input. Its assertion passes the fabric reset synchronizer.
set_input_delay {*}$outside -min 0 [get_ports hresetn]
set_input_delay {*}$outside -max 1000 [get_ports hresetn]

# The core reset reaches only its reset synchronizer, so its assertion is bounded to a core
# period and its release is timed behind the synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bridge, fabric to core. The request synchronizer, and the address and data that the
# four-phase handshake holds stable while the request is high, are bounded to a core period,
# because the core takes the held bits two cycles after the first stage takes the request.
set to_core [get_cells {u_bridge_core.u_request_sync.stage1* u_bridge_core.request_global*
  u_bridge_core.request_addr* u_bridge_core.request_write* u_bridge_core.request_wdata*}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to $to_core
set_false_path -hold -from [get_clocks hclk] -to $to_core

# Bridge, core to fabric. The acknowledge and core-ready synchronizers, and the read data that
# the core holds from the acknowledge until the request falls, are bounded to a core period.
set to_fabric [get_cells {u_bridge_fabric.u_ack_sync.stage1* u_bridge_fabric.u_ready_sync.stage1*
  u_bridge_fabric.hrdata*}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to $to_fabric
set_false_path -hold -from [get_clocks clk] -to $to_fabric
