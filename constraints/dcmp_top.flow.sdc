# Top timing for the implementation flow: the functional constraints with a
# setup margin and a tighter slew limit. Sign-off reads the mode files alone.
source constraints/dcmp_top.func.sdc

# Setup margin
# Run 9's top read +0.124 ns in the flow's final timing and -0.028 ns at
# sign-off's slow corner, on one path in the deaggregator. The flow repairs
# against 0.1 ns more uncertainty than the mode files give.
set_clock_uncertainty -setup 0.356 [get_clocks clk_core]
set_clock_uncertainty -setup 0.340 [get_clocks clk_link]

# Slew limit
# In run 11 the FIFO's read select reached the deaggregator's entry registers
# through an sg13g2_inv_1 and an sg13g2_buf_1 that each drove 0.2 to 0.3 pF at
# 1.5 to 1.9 ns of slew. The path read +0.07 ns on global routes and -0.86 ns
# once extracted with sign-off's slow capacitance, and no repair saw it. The
# flow holds every net to 0.8 ns, a third of the cells' limit, so that long
# nets get drivers whose delay does not swing with the extraction.
set_max_transition 0.8 [current_design]
