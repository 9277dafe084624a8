# Top timing for the implementation flow: the functional constraints with
# tighter electrical limits. Sign-off reads the mode files alone.
source constraints/dcmp_top.func.sdc

# Slew and capacitance limits
# Nets that run past the slices detour around their outlines, so their
# placement estimate was 0.29 pF where the extracted slow corner read 0.66 pF
# (run 11, the deaggregator's bus to the slices), and a weak driver's delay
# then swings by up to 1 ns. In run 11 the FIFO's read select reached the
# deaggregator's entries through an sg13g2_inv_1 and an sg13g2_buf_1 on 0.2 to
# 0.3 pF at 1.5 to 1.9 ns of slew: +0.07 ns on global routes, -0.86 ns
# extracted. The flow holds every net to 0.8 ns and 0.15 pF, so that long nets
# get strong drivers, and a net that a later repair splits on placement
# estimates still stays inside the cells' limits once routed.
set_max_transition 0.8 [current_design]
set_max_capacitance 0.15 [current_design]

# Setup at the slices' inputs
# The slice's timing view reads setup at its inputs about 0.25 ns earlier than
# flat timing of the slice's netlist does. On test_scan_in[4] into slice 0 the
# view read +0.087 ns and flat timing -0.164 ns, with sharp clock edges at the
# slices' pins (run 23's database with their drivers added by hand). The flow
# adds that to the setup uncertainty at the slices' clock pins, where only
# checks inside the slices see it.
# A pin's own uncertainty takes the place of the clock's, so both are set.
set_clock_uncertainty -setup [expr {0.256 + 0.25}] [get_pins {g_slice*/clk_core}]
set_clock_uncertainty -hold 0.050 [get_pins {g_slice*/clk_core}]

# Hold out of the slices
# On the same database the views read hold out of the slices about 0.08 ns
# later than flat timing does at the fast corner (u_reg_port.read_hold[12]_reg
# from slice 3: view +0.10 ns, flat +0.024 ns). The registers that the slices'
# outputs reach get that on top of their hold uncertainty.
set slice_cells [get_cells -filter "ref_name == dcmp_slice" *]
set slice_outputs [get_pins -of_objects $slice_cells -filter "direction == output"]
set slice_load_clocks {}
foreach cell [get_fanout -from $slice_outputs -endpoints_only -only_cells -flat] {
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            lappend slice_load_clocks $pin
        }
    }
}
set_clock_uncertainty -setup 0.256 $slice_load_clocks
set_clock_uncertainty -hold [expr {0.050 + 0.08}] $slice_load_clocks
