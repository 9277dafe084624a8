# Port register timing

# Clock
create_clock -name c -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks c]
set_clock_uncertainty -hold 0.05 [get_clocks c]

# Ports
set_input_delay 1.0 -clock c [get_ports {rst_n d}]
set_output_delay 2.0 -clock c [get_ports q]
set_load 0.020 [all_outputs]
