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

# port budgets: as in the functional mode, and for the scan ports the worst outside part of
# release 1.1 at the shift rate with the same margin of 30 ps, revised as in the functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# chip feed, frame timing and the reset, registered once in the band
set_input_delay {*}$outside -max 360 [get_ports chip_valid]
set_input_delay {*}$outside -min -5 [get_ports chip_valid]
set_input_delay {*}$outside -max 390 [get_ports chip_i*]
set_input_delay {*}$outside -min -15 [get_ports chip_i*]
set_input_delay {*}$outside -max 420 [get_ports chip_q*]
set_input_delay {*}$outside -min -10 [get_ports chip_q*]
set_input_delay {*}$outside -max 245 [get_ports frame_start]
set_input_delay {*}$outside -min -10 [get_ports frame_start]
set_input_delay {*}$outside -max 465 [get_ports frame_number*]
set_input_delay {*}$outside -min -10 [get_ports frame_number*]
set_input_delay {*}$outside -max 335 [get_ports rst_n]
set_input_delay {*}$outside -min -10 [get_ports rst_n]

# register port
set_input_delay {*}$outside -max 340 [get_ports reg_write]
set_input_delay {*}$outside -min -15 [get_ports reg_write]
set_input_delay {*}$outside -max 310 [get_ports reg_read]
set_input_delay {*}$outside -min -15 [get_ports reg_read]
set_input_delay {*}$outside -max 370 [get_ports reg_addr*]
set_input_delay {*}$outside -min -15 [get_ports reg_addr*]
set_input_delay {*}$outside -max 410 [get_ports reg_wdata*]
set_input_delay {*}$outside -min -15 [get_ports reg_wdata*]
set_output_delay {*}$outside -max 300 [get_ports reg_rdata*]
set_output_delay {*}$outside -min -25 [get_ports reg_rdata*]

# decoded word link
set_input_delay {*}$outside -max 295 [get_ports dec_ready]
set_input_delay {*}$outside -min -5 [get_ports dec_ready]
set_output_delay {*}$outside -max 600 [get_ports dec_valid]
set_output_delay {*}$outside -min -20 [get_ports dec_valid]
set_output_delay {*}$outside -max 265 [get_ports dec_data*]
set_output_delay {*}$outside -min -50 [get_ports dec_data*]
set_output_delay {*}$outside -max 235 [get_ports dec_last]
set_output_delay {*}$outside -min -15 [get_ports dec_last]

# scan
set_input_delay {*}$outside -max 7000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 3365 [get_ports scan_in*]
set_input_delay {*}$outside -min -45 [get_ports scan_in*]
set_output_delay {*}$outside -max 3495 [get_ports scan_out*]
set_output_delay {*}$outside -min -25 [get_ports scan_out*]
