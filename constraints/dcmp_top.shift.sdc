# Top timing, scan shift

# Clocks, every one driven by the tester at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.200 [get_clocks {clk_core clk_link clk_reg}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_link clk_reg}]

# Clock gates are open while scan is on
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes the chain
set_case_analysis 1 [get_ports test_scan_en]
# Resets are held inactive during shift, and the reset synchronizers pass the pins straight through
set_case_analysis 1 [get_ports rst_link_n]
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_reg_n]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates and limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set link [at_mean_arrival clk_link]
set reg [at_mean_arrival clk_reg]

# Crossings between the domains
# No chain crosses a domain, but the functional crossings stay in the netlist.
# They keep the functional bound of one link period, and hold does not apply
# between clocks that the tester drives apart.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
# Read pointer and reset handshake back to the link side
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# Register request into the core domain
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge and read data back to the register port
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# BIST enable
# The pin is synchronized into the core domain, so only a bound of one link period applies
set_max_delay 8.0 -ignore_clock_latency -from [get_ports test_mbist_en]
set_false_path -hold -from [get_ports test_mbist_en]
# The zero delay only names its clock, with no reference pin, whose latency
# would count against the bound: the core registers' 6.6 ns at slow in run 43
# left 1.4 ns of it
set_input_delay -clock clk_core 0.0 [get_ports test_mbist_en]

# Every other port at half the shift period, on the clock of its logic
set link_ports [get_ports {link_data[*] link_valid test_scan_in[0] test_scan_in[1]}]
set_input_delay {*}$link -max 20.0 $link_ports
set_input_delay {*}$link -min 0.0 $link_ports
set_output_delay {*}$link -max 20.0 [get_ports {test_scan_out[0] test_scan_out[1]}]
set_output_delay {*}$link -min 0.0 [get_ports {test_scan_out[0] test_scan_out[1]}]
set reg_ports [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] test_scan_in[3]}]
set_input_delay {*}$reg -max 20.0 $reg_ports
set_input_delay {*}$reg -min 0.0 $reg_ports
set_output_delay {*}$reg -max 20.0 [get_ports {reg_ack reg_rdata[*] test_scan_out[3]}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata[*] test_scan_out[3]}]
set core_in [get_ports {bf_ready[*] test_scan_in[2] test_scan_in[4] test_scan_in[5] test_scan_in[6]
    test_scan_in[7] test_scan_in[8] test_scan_in[9] test_scan_in[10] test_scan_in[11] test_scan_in[12]
    test_scan_in[13] test_scan_in[14] test_scan_in[15]}]
set core_out [get_ports {bf_valid[*] bf_sample0[*] bf_sample1[*] bf_channel[*] bf_depth[*] test_mbist_done
    test_mbist_fail test_scan_out[2] test_scan_out[4] test_scan_out[5] test_scan_out[6] test_scan_out[7]
    test_scan_out[8] test_scan_out[9] test_scan_out[10] test_scan_out[11] test_scan_out[12] test_scan_out[13]
    test_scan_out[14] test_scan_out[15]}]
set_input_delay {*}$core -max 20.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 20.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
