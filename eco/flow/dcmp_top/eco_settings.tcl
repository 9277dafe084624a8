# Top functional ECO settings

# Start database and scan chain
# The start is release 1.2's final top database, which sign-off's frozen check
# compares the ECO database with. The core clock's flops form chain 2.
set eco_frozen_start build/dcmp_top/7_final.odb
set eco_scan_chain 2

# A new flop joins a leaf of the core tree with fewer sinks than the tree's
# limit of 8
set eco_leaf_sinks 8

# Nets that the detailed router may move beside the changed ones, when it
# reroutes a neighbour to clear a spacing fault
set eco_reroute_allowance 200

# New flops run on the core clock's ungated tree
set eco_flop_clock clk_core

# Each start net that a new cone reads feeds it through a buffer of its own
set eco_tap_buffer sg13g2_buf_1
