# rtu_lane functional mode with a constraint that matches nothing

source constraints/rtu_lane/func.sdc

# name a port that the lane does not have
set_input_delay -clock clk 100 [get_ports treelet_base_missing]
