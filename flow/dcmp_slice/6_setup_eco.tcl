# Slice setup ECO on the routed database
# The stage follows the electrical stage, whose buffers and routes are the
# last to change the slice's setup. The floor and margin are the top's.
set setup_eco_floor 0.02
set setup_eco_margin 0.08
set setup_eco_max_moves 200

# Hold at either corner may not fall under this after the resizing
set setup_eco_hold_floor 0.02
