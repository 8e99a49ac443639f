# core clock at the scan shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# band driver and load at every port; 4 fF is a band flop's pin and about 15 um of wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, 70 percent of the shift period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# chip feed, frame timing and the reset, registered once in the band
set feed [get_ports {chip_* frame_* rst_n}]
set_input_delay {*}$outside -max 7000 $feed
set_input_delay {*}$outside -min 0 $feed

# register port
set register [get_ports {reg_write reg_read reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 7000 $register
set_input_delay {*}$outside -min 0 $register
set_output_delay {*}$outside -max 7000 [get_ports reg_rdata*]
set_output_delay {*}$outside -min 0 [get_ports reg_rdata*]

# decoded word link
set_input_delay {*}$outside -max 7000 [get_ports dec_ready]
set_input_delay {*}$outside -min 0 [get_ports dec_ready]
set_output_delay {*}$outside -max 7000 [get_ports {dec_valid dec_data* dec_last}]
set_output_delay {*}$outside -min 0 [get_ports {dec_valid dec_data* dec_last}]

# scan
set_input_delay {*}$outside -max 7000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 7000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
