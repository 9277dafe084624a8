# Fill, final database, netlist and parasitics
set checkpoint $::env(OUT)/6_setup.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Fill the rows
# Plain fill cells only, because decap cells placed after routing break Metal1
# spacing to the routes beside them.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose

# Every cell reaches the supply pins
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Final database and views, written before extraction
write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog -remove_cells $fill_cells $out/7_final.v

# Extract the routed wires, with the corners' capacitance as sign-off takes it
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/7_final.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/7_final.spef $out/7_final_$corner.spef $factor
    read_spef -corner $corner $out/7_final_$corner.spef
}

check_antennas -report_file $reports/7_antennas.rpt
report_clock_tree 7_final
report_stage 7_final
