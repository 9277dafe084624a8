# Slice ECO settings
# ctl_suppressed feeds the top's suppressed-frame counter (STATUS counter 7)
# across the top's strip. In run 36 the slice met its 4.0 ns budget on it with
# 1.08 ns to spare, from u_line_state.suppressed_reg in the middle of the
# slice through a 0.25 pF and a 0.23 pF net, and its view's arc of 5.92 ns
# left the top's counter 0.96 ns short at global route. The ECO repairs the
# port to 6.5 ns of external delay instead; sign-off keeps the 4.0 ns budget.
set eco_output_delays {ctl_suppressed 6.5}
