# Bad functional constraints

# Leave the outputs without delays and name an input that does not exist,
# which the CI checks must reject
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_input_delay 4.5 -clock clk [get_ports {smp_valdi}]
