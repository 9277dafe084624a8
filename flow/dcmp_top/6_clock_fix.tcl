# Top clock pin slew after routing
# Sign-off holds register clock pins to 150 ps at the typical corner. After the
# ECO's routing one register on a trunk net of the core tree read 171 ps
# there and 214 ps at slow (run 14), where the next pin read 144 ps at slow.
# A pin over 0.18 ns at slow gets a buffer of its own, when its hold slack at
# fast leaves 0.15 ns for the buffer.
set clock_pin_slew_limit 0.18
set clock_fix_hold_room 0.15
set clock_fix_buffer sg13g2_buf_4
