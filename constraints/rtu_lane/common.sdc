# rtu_lane constraints shared by every mode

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
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# port budgets, against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.4 * $clk_period}]
set axi_budget [expr {0.6 * $clk_period}]

# reset and configuration from the top
set_input_delay {*}$outside -max $port_budget [get_ports {rst cfg_treelet_base*}]
set_input_delay {*}$outside -min 0 [get_ports {rst cfg_treelet_base*}]

# work request to the queue, grant back
set_output_delay {*}$outside -max $port_budget [get_ports {request_valid request_free*}]
set_output_delay {*}$outside -min 0 [get_ports {request_valid request_free*}]
set_input_delay {*}$outside -max $port_budget [get_ports {grant_valid grant_treelet* grant_count*}]
set_input_delay {*}$outside -min 0 [get_ports {grant_valid grant_treelet* grant_count*}]

# ray records from the ray store
set_input_delay {*}$outside -max $port_budget [get_ports {ray_valid ray_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ray_valid ray_data*}]

# exit, leaf and done records to the top
set record_outputs [get_ports {exit_valid exit_data* leaf_valid leaf_data* done_valid done_data*}]
set record_inputs [get_ports {exit_ready leaf_ready done_ready}]
set_output_delay {*}$outside -max $port_budget $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs
set_input_delay {*}$outside -max $port_budget $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs

# AXI4 read port on the outer edge
set axi_outputs [get_ports -filter "direction == output" axi_*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs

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
