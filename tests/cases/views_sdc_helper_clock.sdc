# Clock named after the clock-arrival helper

create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name at_mean_arrival -period 10.0
