# rtu_queue functional mode with a constraint that matches nothing

source constraints/rtu_queue/func.sdc

# name a port that the queue does not have
set_input_delay -clock clk 100 [get_ports disp_missing]
