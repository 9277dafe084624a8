# Top setup ECO on the routed database
# Every reroute of the ECO and clock-fix stages routes all signal nets again,
# and the router's detours then move setup by up to 0.27 ns: in run 28 the
# clock-fix reroute lengthened one net of u_framer.write_word[10] from 66 fF
# to 169 fF, and the link FIFO's gate enable of entry 25 went from +0.227 ns
# to -0.040 ns, the top's only miss at sign-off. This stage resizes cells only,
# so that no net changes its pins' instances, and routes again only the nets
# of the resized cells.
# The stage runs when the flow's slow-corner setup slack is under the floor,
# and repairs to the margin, which leaves room for the drift of a reroute of a
# few nets.
set setup_eco_floor 0.02
set setup_eco_margin 0.08
set setup_eco_max_moves 200

# Hold at either corner may not fall under this after the resizing. A larger
# driver on a setup path also speeds the short paths through it.
set setup_eco_hold_floor 0.02

# Hold delay cells after the resizing, smallest first
# The margin is the slice's, which sign-off's extraction needed there.
set setup_hold_margin 0.1
set setup_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set setup_hold_setup_floor 0.1
set setup_hold_max_cells 4
