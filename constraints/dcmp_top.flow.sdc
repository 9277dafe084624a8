# Top timing for the implementation flow: the functional constraints with a
# setup margin. Sign-off reads the mode files alone.
source constraints/dcmp_top.func.sdc

# Setup margin
# Run 9's top read +0.124 ns in the flow's final timing and -0.028 ns at
# sign-off's slow corner, on one path in the deaggregator. The flow repairs
# against 0.1 ns more uncertainty than the mode files give.
set_clock_uncertainty -setup 0.356 [get_clocks clk_core]
set_clock_uncertainty -setup 0.340 [get_clocks clk_link]
