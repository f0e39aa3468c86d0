# rtu_queue with its clock alone, so every port path is unconstrained

create_clock -name clk -period 1066.7 [get_ports clk]
