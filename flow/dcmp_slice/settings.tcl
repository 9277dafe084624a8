# Slice settings

# Routing layers
# Metal1 is left to the cell pins and rails, so signals route on Metal2 to Metal5
set signal_layers {Metal2 Metal5}
set supply_pin_layer TopMetal1

# Utilization of the placed cells and macros over the core
set utilization_target 0.56
set utilization_tolerance 0.03

# Frozen outline
# The die may be narrower than the width set at RTL freeze (the locked die
# area goal of 2,392,000 um2 at 627.48 um of height), never wider.
set outline_width 3811.68

# Growth of the cell area from the scan netlist to the routed design
# Measured after routing repair (the clock tree, hold buffers and repaired
# wires): 28% in all, of which 19% comes after detailed placement.
set allowance 0.28
set growth_after_placement 0.19

# Pin edges
set pin_edges {
    west {in_* ctl_* mbist_* test_* clk_core rst_core_n}
    east {out_*}
}

# Line SRAMs, sorted by name: the first two form the north pair
set macro_orientations {R0 R0 MX MX}
set macro_keep_out_rows 2

# Scan chains by clock, numbered as test_scan_in
set scan_chains {
    clk_core {0 1 2}
}

# Test enables that the functional constraints hold by case analysis
set held_test_ports {test_mode test_scan_en}

# Tie cells
# Every tied pin keeps a tie cell of its own.
set tie_sharing {}

# Clock tree
# The line SRAMs hold A_DIN and A_BM about 1.05 ns after their clock at the
# slow corner, so they are clocked 0.8 ns ahead of the registers around them.
set early_macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set macro_clock_lead 0.8

# Tree buffers by level of the tree
# The queue's 95 word entries add 95 gated nets of 128 latches each. With
# sg13g2_buf_16 at every level the slice's tree took 6,557 of them (run 40,
# about 296,000 um2), so trunks and leaves take the top's smaller buffers. A
# leaf drives at most 8 sinks within 60 um.
set clock_buffers {root sg13g2_buf_16 trunk sg13g2_buf_8 leaf sg13g2_buf_4}
set clock_cluster_diameter 60

# Clocks of the word entries
# Placement lays the word store out by bit, so each entry's gated net of 128
# latches spans the store, and the tree builder gave each an H-tree of about 55
# buffers (run 40). Their gates are held out of the tree builder instead, and
# each entry's latches take a plain tree of 16 sg13g2_buf_4 under three
# sg13g2_buf_8. The gates take a tree of their own from the clock port: hung
# on the registers' tree buffers (run 41), they loaded those buffers and put
# the port registers from 3.0 to 4.9 ns at the slow corner, against 0.5 ns
# allowed about the mean.
set spread_clock_gates {u_input.g_word*.u_entry.u_gate.u_cell}

# Routing
# Metal2 and Metal3 carry the pin access and most short wires of the dense
# cell area, so they are derated hardest. This leaves room for the detailed
# router, which is most of the run time here. Global routing must end without
# overflow.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set allow_route_overflow 0

# Setup margins of the repairs after the tree and at global route
# With the wire capacitance of flow/layer_rc.tcl, run 35's routed slice read
# -0.86 ns at global route and -1.14 ns once extracted (both on the same
# database), and -0.83 ns on placement estimates. The repairs aim for 0.3 ns
# to cover that gap.
set cts_setup_margin 0.3
set route_setup_margin 0.3

# ECO
# The nets that the ECO's repair changes are estimated from their placement,
# and the extracted parasitics are read again for the other nets. On wire load
# models with no wire, the repair of run 17 split a fanout with an
# sg13g2_buf_1 that drove 0.22 pF once routed, and the gate enable behind it
# missed by 0.69 ns. With these estimates one register's routed clock slew
# rose to 155 ps at typical in run 12, which the clock fix stage now repairs.
set eco_placement_estimates 1
set eco_hold_margin 0.05

# Every signal net is routed again after the repair, and the slice's worst
# setup slack moved from +0.055 ns after repair to -0.112 ns once routed
# (run 17), and by -0.026 ns more in a second round. The repair aims for
# 0.2 ns.
set eco_setup_margin 0.20

# Hardened blocks, whose pins get antenna diodes at routing
set hardened_blocks {}
