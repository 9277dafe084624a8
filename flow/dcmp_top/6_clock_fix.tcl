# Top clock pin slew after routing
# Sign-off holds register clock pins to 150 ps at the typical corner. After the
# ECO's routing one register on a trunk net of the core tree read 171 ps
# there and 214 ps at slow (run 14), where the next pin read 144 ps at slow.
# A pin over 0.18 ns at slow gets a buffer of its own.
set clock_pin_slew_limit 0.18
set clock_fix_buffer sg13g2_buf_4

# Hold left over from the ECO's reroute (see the ECO settings)
# With the repair, every clock pin over the limit is buffered, whatever its
# hold slack: run 21's ECO left five clock pins of the top between 0.19 and
# 0.22 ns at slow with under 0.15 ns of hold slack.
set fix_hold_floor 0.03
set fix_hold_margin 0.05
