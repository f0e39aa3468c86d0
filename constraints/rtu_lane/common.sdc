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
# A port's delay is (T + W) / 2, rounded up to the ps, where W is the top-level wire delay to its
# partner, so each side of the path gets half of what the wire leaves. rst has no row in the
# specification and takes the register block's distance, the farthest on the inner edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset and configuration from the register block, 200 um away
set register_budget [expr {ceil(($clk_period + 120) / 2.0)}]
set_input_delay {*}$outside -max $register_budget [get_ports {rst cfg_treelet_base*}]
set_input_delay {*}$outside -min 0 [get_ports {rst cfg_treelet_base*}]

# work request to the queue and grant back, 140 um away
set queue_budget [expr {ceil(($clk_period + 84) / 2.0)}]
set_output_delay {*}$outside -max $queue_budget [get_ports {request_valid request_free*}]
set_output_delay {*}$outside -min 0 [get_ports {request_valid request_free*}]
set_input_delay {*}$outside -max $queue_budget [get_ports {grant_valid grant_treelet* grant_count*}]
set_input_delay {*}$outside -min 0 [get_ports {grant_valid grant_treelet* grant_count*}]

# ray records from the ray store controller, 90 um away
set store_budget [expr {ceil(($clk_period + 54) / 2.0)}]
set_input_delay {*}$outside -max $store_budget [get_ports {ray_valid ray_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ray_valid ray_data*}]

# exit, leaf and done records to the ray store controller
set record_outputs [get_ports {exit_valid exit_data* leaf_valid leaf_data* done_valid done_data*}]
set record_inputs [get_ports {exit_ready leaf_ready done_ready}]
set_output_delay {*}$outside -max $store_budget $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs
set_input_delay {*}$outside -max $store_budget $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs

# activity strobes to the top's counters, registered beside the ray store
set_output_delay {*}$outside -max $store_budget [get_ports {stat_step stat_busy*}]
set_output_delay {*}$outside -min 0 [get_ports {stat_step stat_busy*}]

# AXI4 read port on the outer edge: the top's 530 ps plus the buffer in the 5 um band
set axi_budget 545
set axi_outputs [get_ports -filter "direction == output" axi_*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs

# memory BIST from the sequencer in the register block
set_input_delay {*}$outside -max $register_budget [get_ports {mbist_en mbist_start}]
set_input_delay {*}$outside -min 0 [get_ports {mbist_en mbist_start}]
set_output_delay {*}$outside -max $register_budget [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail*}]

# scan from the die's north edge, 300 um away for the far lanes
set scan_budget [expr {ceil(($clk_period + 180) / 2.0)}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
