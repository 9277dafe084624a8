# Top timing for the implementation flow: the functional constraints, with the
# test pins free once the clock tree is built, and a setup margin. Sign-off
# reads the mode files alone.
source constraints/dcmp_top.func.sdc

# Test pins
# The functional file holds test_mode, test_scan_en and test_mbist_en by case
# analysis. The clock tree stage buffers and repairs their trees once, on
# placement estimates, and while they were held no later repair saw them: in
# run 9 sign-off read the routed trees over the slew limit at 136 pins (worst
# 3.44 ns against 2.51 ns, at the antenna diode beside a slice's pin) and over
# the capacitance limit at 46. From the tree on they are free here, so that
# the repairs on the global and the extracted routes see them. Before the tree
# they stay held: freed during timing-driven global placement, their trees of
# several thousand sinks stopped the resizer (RSZ-2008).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_case_analysis [get_ports {test_mode test_scan_en test_mbist_en}]
    # No functional or BIST path starts at these pins: the mode files hold
    # them constant there, and only scan shift, at 25 MHz, times them.
    set_false_path -from [get_ports {test_mode test_scan_en test_mbist_en}]
}

# Setup margin
# Run 9's top read +0.124 ns in the flow's final timing and -0.028 ns at
# sign-off's slow corner, on one path in the deaggregator. The flow repairs
# against 0.1 ns more uncertainty than the mode files give.
set_clock_uncertainty -setup 0.356 [get_clocks clk_core]
set_clock_uncertainty -setup 0.340 [get_clocks clk_link]
