# Top settings

# Routing layers
# Metal1 is left to the cell pins and rails, so signals route on Metal2 to Metal5
set signal_layers {Metal2 Metal5}
set supply_pin_layer TopMetal2

# Utilization of the top's own cells over the top region
set utilization_target 0.56
set utilization_tolerance 0.03

# Growth of the cell area from the scan netlist to the routed design
# Run 18 grew by 35.9%, from 528,883 um2 (netlist cells, scan twins and shared
# tie cells) to 718,631 um2 routed, and filled 58.6% of its rows. With the hold
# margins of the clock-fix stage, run 23 grew by 31.3% and filled 55.3% of the
# outline's strip of 464.16 um, and a strip of 458.40 um filled 56.9% in run 24.
# An allowance of 0.322 sets the strip at 461.28 um, where run 23's area would
# fill 55.6% of the rows and run 24's 56.5%. 21% of the growth came after
# detailed placement in run 16, and the floorplan check projects a placed
# database with that figure.
set allowance 0.322
set growth_after_placement 0.21

# Frozen outline
# The die may be narrower than the width set at RTL freeze (the locked die
# area goal of 11,516,000 um2 at 2,668.68 um of height), never wider.
set outline_width 4315.20

# Pin edges
set pin_edges {
    west {link_* clk_link rst_link_n}
    east {bf_*}
    south {reg_* clk_reg rst_reg_n clk_core rst_core_n test_*}
}
set supply_taps {VDD 5 VSS 5}

# The top's own TopMetal1 straps, a VDD and VSS pair in each gap between the
# slices' pairs
# They carry the current of the southern slices from the north bus. At the
# slices' 4 um the top's share of the static drop read 1.253% at the BIST
# power of the grid analysis on runs 6 and 7, against its 1.0%. Straps of
# 10 um cut the resistance of that path by 2.5 times and leave 19.8 um to the
# slices' straps on each side.
set top_strap_width 10.0
set top_strap_spacing 4.0

# North supply bus on the supply pin layer: two rails, VDD outside
set bus_width 10.0
set bus_spacing 5.0

# Slices, sorted by name from north to south, with plain channels between them
set slice_orientation R0
set slice_keep_out_rows 2
set channel_limit 40.0

# Scan chains by clock, numbered as test_scan_in
set scan_chains {
    clk_link {0 1}
    clk_core {2}
    clk_reg {3}
}

# Test enables that the functional constraints hold by case analysis
set held_test_ports {test_mode test_scan_en}

# Tie cells
# Pins in each square of 40 um share a tie cell, up to the kit's fanout limit
# of 8. Each of the 5,907 flops without a reset had a tie cell of its own on
# its RESET_B in run 16, 42,980 um2 in all. Squares of 20 um hold about three
# such flops at this density, and removed only 3,851 tie cells. A shared net
# spans at most 80 um, under 20 fF, and carries a constant.
set tie_sharing {fanout 8 distance 40}

# Cells anchored at the slices' pins that they drive
# The core reset synchronizer drives each slice's rst_core_n, whose recovery
# inside the slice takes 1.80 ns of the period at the slow corner. In run 18
# the placer put the synchronizer beside the south pins, 2,460 um from slice 0's
# rst_core_n, and that path missed setup by 0.057 ns, the top's only miss. At
# the mean of the four pins its longest reach is about 1,100 um.
set placement_anchors {u_core_reset.* rst_core_n}

# Clock tree
# The slices' clock pins are held out of the tree builder and reached by a
# trunk of their own. The core registers' tree then takes a delay chain at its
# root, so that the slices' longest internal clock path, 4.28 ns at slow in
# run 42's views, ends 0.05 ns ahead of the registers' mean before each pin's
# own chain makes up the rest.
set hold_blocks_out_of_tree 1
set block_root_margin 0.05
set early_macros {}
set macro_clock_lead 0.0

# Tree buffers by level of the tree
# A leaf drives at most 8 flops within 60 um, about 60 fF with its wire, which
# a sg13g2_buf_4 takes in 0.15 ns at the slow corner. The trunk buffers stand
# up to 200 um apart, so they are 8-fold. Only the roots at the clock pins are
# 16-fold. With 16-fold buffers throughout (run 16) the tree took 2,382 of
# them, 110,441 um2 and 14% of the top's area.
set clock_buffers {root sg13g2_buf_16 trunk sg13g2_buf_8 leaf sg13g2_buf_4}
set clock_cluster_diameter 100

# Driver beside each slice's clock pin
# The pin takes 0.115 pF, and the slice's internal clock net more behind it. A
# sg13g2_buf_16 takes that in about 0.1 ns at the slow corner, which counts
# against the block's latency gap before any delay buffer is added.
set block_clock_driver sg13g2_buf_16
set block_clock_driver_delay 0.10

# Routing
# The top's cells are sparse and its wires long, but the bf_* wires crowd
# Metal2 to Metal4 where they turn to their pins in the narrow east region.
# With the slice's derating there, global routing kept about 100 overflows and
# spent its extra iterations on them in every antenna round, so the lower
# layers are derated less here. Any overflow left is given to the detailed
# router, which sees the tracks.
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set allow_route_overflow 1

# ECO
# The nets that the ECO's repair changes are estimated from their placement.
# On wire load models with no wire, in run 11 the repair left sg13g2_buf_1
# driving 0.5 to 0.65 pF on the deaggregator's bus to the slices. (The
# estimate from global routes stopped the repair with RSZ-0074 on the routed
# database.) The slice's ECO uses the same estimates.
set eco_placement_estimates 1

# Every signal net is routed again after the ECO and again after the clock
# fix, and hold at the fast corner moved by up to 0.054 ns and 0.019 ns in
# those reroutes (run 16, from +0.05 after repair to -0.023 ns at the end at
# cell Liberty 0.1.4). Run 18's ECO repaired hold to 0.1 ns, which took 1,909
# hold buffers and 20,135 um2 more than run 16's, 1,812 of its 2,538 delay
# cells leading to the scan inputs of the link FIFO's entries. The ECO repairs
# hold to 0.05 ns, and the clock-fix stage repairs it once more to 0.05 ns,
# with one more reroute, where the ECO's reroute left an endpoint under
# 0.03 ns (flow/dcmp_top/6_clock_fix.tcl).
set eco_hold_margin 0.05
set eco_setup_margin 0.10

# Hardened blocks, whose pins get antenna diodes at routing
set hardened_blocks {dcmp_slice}
