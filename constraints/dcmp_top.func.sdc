# Top timing, functional mode

# Clocks
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_link -period 8.0 [get_ports clk_link]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -setup 0.240 [get_clocks clk_link]
set_clock_uncertainty -setup 1.200 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_link clk_reg}]

# Scan is off and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so every scan flop takes its functional input
set_case_analysis 0 [get_ports test_scan_en]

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

# Crossings between the link and core domains
# Every crossing is a two-flop synchronizer, or a bus that a synchronized toggle
# qualifies. The bus must settle within one link period, before the toggle can
# be seen on the other side, and hold does not apply between unrelated clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
# Read pointer and reset handshake back to the link side, bounded the same way
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# Crossings between the register port and the core domain
# The request and its held address and data cross behind a synchronized
# four-phase handshake, and the acknowledge and read data likewise. One core
# period bounds them.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge and read data back to the register port, bounded the same way
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Resets
# Each reset pin is asserted asynchronously and released through its domain's
# reset synchronizer, so only a bound of one link period applies up to the
# synchronizer's flops.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_link_n rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_link_n rst_core_n rst_reg_n}]
# The zero delays only name each reset's clock; the bound above times them
set_input_delay {*}$link 0.0 [get_ports rst_link_n]
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg 0.0 [get_ports rst_reg_n]

# Lanes from the PHY, west edge
set lanes [get_ports {link_data[*] link_valid}]
set_input_delay {*}$link -max 3.2 $lanes
set_input_delay {*}$link -min 0.0 $lanes

# Slice streams to the beamformer, east edge
set streams [get_ports {bf_valid[*] bf_sample0[*] bf_sample1[*] bf_channel[*] bf_depth[*]}]
set_output_delay {*}$core -max 4.3 $streams
set_output_delay {*}$core -min 0.0 $streams
set_input_delay {*}$core -max 4.3 [get_ports bf_ready[*]]
set_input_delay {*}$core -min 0.0 [get_ports bf_ready[*]]

# Register port, south edge
set requests [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max 16.0 $requests
set_input_delay {*}$reg -min 0.0 $requests
set answers [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max 16.0 $answers
set_output_delay {*}$reg -min 0.0 $answers

# Test pins, south edge, at half the period of their chain's clock
# test_mbist_en is free in this mode: BIST stays off while it is low, and it
# enters through the two-flop synchronizer u_mbist_sync, which the crossing
# check judges as the synchronizer of an asynchronous pin. Its budget is that
# of the other test pins.
# Chains 0 and 1 run in the top's link domain, 2 in its core domain, 3 in its
# register domain, and 4 to 15 in the slices.
set link_scan_in [get_ports {test_scan_in[0] test_scan_in[1]}]
set link_scan_out [get_ports {test_scan_out[0] test_scan_out[1]}]
set_input_delay {*}$link -max 4.0 $link_scan_in
set_input_delay {*}$link -min 0.0 $link_scan_in
set_output_delay {*}$link -max 4.0 $link_scan_out
set_output_delay {*}$link -min 0.0 $link_scan_out
set_input_delay {*}$reg -max 20.0 [get_ports test_scan_in[3]]
set_input_delay {*}$reg -min 0.0 [get_ports test_scan_in[3]]
set_output_delay {*}$reg -max 20.0 [get_ports test_scan_out[3]]
set_output_delay {*}$reg -min 0.0 [get_ports test_scan_out[3]]
set core_test_in [get_ports {test_mode test_scan_en test_mbist_en test_scan_in[2] test_scan_in[4] test_scan_in[5]
    test_scan_in[6] test_scan_in[7] test_scan_in[8] test_scan_in[9] test_scan_in[10] test_scan_in[11]
    test_scan_in[12] test_scan_in[13] test_scan_in[14] test_scan_in[15]}]
set core_test_out [get_ports {test_mbist_done test_mbist_fail test_scan_out[2] test_scan_out[4] test_scan_out[5]
    test_scan_out[6] test_scan_out[7] test_scan_out[8] test_scan_out[9] test_scan_out[10] test_scan_out[11]
    test_scan_out[12] test_scan_out[13] test_scan_out[14] test_scan_out[15]}]
set_input_delay {*}$core -max 4.255 $core_test_in
set_input_delay {*}$core -min 0.0 $core_test_in
set_output_delay {*}$core -max 4.255 $core_test_out
set_output_delay {*}$core -min 0.0 $core_test_out
