# Slice electrical ECO settings

# Word latch clock leaves
# Each sg13g2_buf_4 leaf of a word entry's plain tree drives 8 latches spread
# over up to 300 um of the store, and run 42's latch clock pins read up to
# 237 ps of slew at the typical corner against sign-off's 150 ps. On the same
# extracted wires, sg13g2_buf_16 leaves read 117 ps, and sg13g2_buf_8 leaves
# 153 ps. The leaves' latches then open about 0.05 ns earlier at typical.
set drv_clock_leaves {^spread_clock_[0-9]+_0_[0-9]+$}
set drv_clock_leaf_master sg13g2_buf_16
