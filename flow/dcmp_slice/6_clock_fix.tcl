# Slice clock pin slew after routing
# Sign-off holds register clock pins to 150 ps at the typical corner, and the
# slice of run 16 read 146 ps. A pin over 0.18 ns at slow gets a buffer of its
# own, when its hold slack at fast leaves 0.15 ns for the buffer.
set clock_pin_slew_limit 0.18
set clock_fix_hold_room 0.15
set clock_fix_buffer sg13g2_buf_4

# Hold left over from the ECO's reroute
# Run 42's ECO left -0.156 ns of hold at fast on the input stage, and the
# registers move against the word latches here, so hold is repaired once more.
set fix_hold_floor 0.03
set fix_hold_margin 0.05
