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
# A port's delay is (T + W) / 2, rounded up to the ps, where W is the top-level wire delay to its
# partner, so each side of the path gets half of what the wire leaves. rst has no row in the
# specification and takes the lanes' distance, the farthest of the queue's partners.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset from the top
set reset_budget [expr {ceil(($clk_period + 84) / 2.0)}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# lane exits forwarded by the ray store controller, 85 um away
set store_budget [expr {ceil(($clk_period + 51) / 2.0)}]
set_input_delay {*}$outside -max $store_budget [get_ports {append*_valid append*_data*}]
set_input_delay {*}$outside -min 0 [get_ports {append*_valid append*_data*}]
set_output_delay {*}$outside -max $store_budget [get_ports append*_ready]
set_output_delay {*}$outside -min 0 [get_ports append*_ready]

# root appends from the launch path below, 35 um away
set launch_budget [expr {ceil(($clk_period + 21) / 2.0)}]
set_input_delay {*}$outside -max $launch_budget [get_ports {launch_valid launch_ray*}]
set_input_delay {*}$outside -min 0 [get_ports {launch_valid launch_ray*}]
set_output_delay {*}$outside -max $launch_budget [get_ports launch_ready]
set_output_delay {*}$outside -min 0 [get_ports launch_ready]

# lane requests and grants, 140 um away at the lanes' inner corners
set lane_budget [expr {ceil(($clk_period + 84) / 2.0)}]
set_input_delay {*}$outside -max $lane_budget [get_ports request*]
set_input_delay {*}$outside -min 0 [get_ports request*]
set_output_delay {*}$outside -max $lane_budget [get_ports grant*]
set_output_delay {*}$outside -min 0 [get_ports grant*]

# dispatch stream to the ray store controller
set_output_delay {*}$outside -max $store_budget [get_ports {disp_valid disp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {disp_valid disp_data*}]
set_input_delay {*}$outside -max $store_budget [get_ports disp_ready]
set_input_delay {*}$outside -min 0 [get_ports disp_ready]

# memory BIST from the sequencer, 30 um away
set bist_budget [expr {ceil(($clk_period + 18) / 2.0)}]
set_input_delay {*}$outside -max $bist_budget [get_ports {mbist_en mbist_start}]
set_input_delay {*}$outside -min 0 [get_ports {mbist_en mbist_start}]
set_output_delay {*}$outside -max $bist_budget [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail*}]

# scan from the die's north edge, 100 um away
set scan_budget [expr {ceil(($clk_period + 60) / 2.0)}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
