# rtu_queue constraints shared by every mode

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10% because their Liberty is a typical view, read at every corner.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# port budgets, against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.4 * $clk_period}]

# reset from the top
set_input_delay {*}$outside -max $port_budget [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# lane exits forwarded by the top
set_input_delay {*}$outside -max $port_budget [get_ports {append*_valid append*_data*}]
set_input_delay {*}$outside -min 0 [get_ports {append*_valid append*_data*}]
set_output_delay {*}$outside -max $port_budget [get_ports append*_ready]
set_output_delay {*}$outside -min 0 [get_ports append*_ready]

# root appends of launched rays
set_input_delay {*}$outside -max $port_budget [get_ports {launch_valid launch_ray*}]
set_input_delay {*}$outside -min 0 [get_ports {launch_valid launch_ray*}]
set_output_delay {*}$outside -max $port_budget [get_ports launch_ready]
set_output_delay {*}$outside -min 0 [get_ports launch_ready]

# lane requests and grants
set_input_delay {*}$outside -max $port_budget [get_ports request*]
set_input_delay {*}$outside -min 0 [get_ports request*]
set_output_delay {*}$outside -max $port_budget [get_ports grant*]
set_output_delay {*}$outside -min 0 [get_ports grant*]

# dispatch stream to the ray store
set_output_delay {*}$outside -max $port_budget [get_ports {disp_valid disp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {disp_valid disp_data*}]
set_input_delay {*}$outside -max $port_budget [get_ports disp_ready]
set_input_delay {*}$outside -min 0 [get_ports disp_ready]

# memory BIST
set_input_delay {*}$outside -max $port_budget [get_ports {mbist_en mbist_start}]
set_input_delay {*}$outside -min 0 [get_ports {mbist_en mbist_start}]
set_output_delay {*}$outside -max $port_budget [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail*}]

# scan
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
