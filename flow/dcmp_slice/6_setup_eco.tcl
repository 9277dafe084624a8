# Slice setup ECO on the routed database
# The stage follows the electrical stage, whose buffers and routes are the
# last to change the slice's setup. The floor and margin are the top's.
set setup_eco_floor 0.02
set setup_eco_margin 0.08
set setup_eco_max_moves 200

# Hold at either corner may not fall under this after the resizing
set setup_eco_hold_floor 0.02

# Hold delay cells after the resizing, smallest first
# Sign-off read input paths of the input stage 0.05 ns worse at fast than this
# stage's extraction did: in run 43 in_data[55] to stage_data[55] came to
# -0.008 ns after the stage had left it over 0.04 ns.
set setup_hold_margin 0.1
set setup_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set setup_hold_setup_floor 0.1
set setup_hold_max_cells 4
