# rtu_top constraints shared by every mode

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register clock
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 32 [get_clocks csr_clk]
set_clock_uncertainty -hold 10 [get_clocks csr_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10% because their Liberty is a typical view, read at every corner.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" axi*]

# port budgets, against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival csr_clk]

# launch and finish, shader on the west edge
set_input_delay {*}$core_clock -max 430 [get_ports {launch_valid launch_data* finish_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {launch_valid launch_data* finish_ready}]
set_output_delay {*}$core_clock -max 430 [get_ports {launch_ready finish_valid finish_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {launch_ready finish_valid finish_data*}]

# leaf records and hits, triangle unit on the east edge
set_input_delay {*}$core_clock -max 430 [get_ports {leaf_ready hit_valid hit_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {leaf_ready hit_valid hit_data*}]
set_output_delay {*}$core_clock -max 430 [get_ports {leaf_valid leaf_data* hit_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {leaf_valid leaf_data* hit_ready}]

# AXI4 treelet reads on the north and south edges
set axi_inputs [get_ports -filter "direction == input" axi*]
set axi_outputs [get_ports -filter "direction == output" axi*]
set_input_delay {*}$core_clock -max 530 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 530 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# test pins on the north edge, with the partitions' scan chains and the top's clk chains
# The specification sets no budget for them, so they take 40% of the period.
set test_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core_clock -max $test_budget [get_ports {scan_en mbist_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en mbist_en}]
set_output_delay {*}$core_clock -max $test_budget [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_clock -min 0 [get_ports {mbist_done mbist_fail}]
set core_scan_in [delete_from_list [get_ports scan_in*] [get_ports {scan_in[12]}]]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[12]}]]
set_input_delay {*}$core_clock -max $test_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $test_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# reset of the clk domain
# Bound rst_n to its synchronizer by one period, because the pin is asynchronous to clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Check no hold on rst_n, because its two-flop synchronizer absorbs an edge at any time.
set_false_path -hold -from [get_ports rst_n]

# register port on csr_clk, west edge
set_input_delay {*}$register_clock -max 4000 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$register_clock -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$register_clock -max 4000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$register_clock -min 0 [get_ports {csr_ack csr_rdata*}]

# scan chain of the csr_clk registers, bit 12 after the top's twelve clk chains, at 40% of csr_clk
set register_test_budget 4000
set_input_delay {*}$register_clock -max $register_test_budget [get_ports {scan_in[12]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$register_clock -max $register_test_budget [get_ports {scan_out[12]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[12]}]

# reset of the csr_clk domain
# Bound csr_rst_n to its synchronizers by one period of each, because the pin is asynchronous to both
# clocks: one synchronizer on csr_clk resets that side, one on clk keeps the register block from
# serving an access while that side is in reset.
set_max_delay 10000 -ignore_clock_latency -from [get_ports csr_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports csr_rst_n] -to [get_clocks clk]
# Check no hold on csr_rst_n, because each two-flop synchronizer absorbs an edge at any time.
set_false_path -hold -from [get_ports csr_rst_n]

# clock domain crossings
# Bound the paths from csr_clk into clk by one clk period, because the clocks are asynchronous.
# The request passes a two-flop synchronizer and the held address and data are read after it, so they settle first.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
# Check no hold from csr_clk into clk, because no fixed phase relates the two edges.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# Bound the paths from clk into csr_clk by one clk period, because the clocks are asynchronous.
# The acknowledge passes a two-flop synchronizer and the read data is held until the request drops, so it settles first.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
# Check no hold from clk into csr_clk, because no fixed phase relates the two edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
