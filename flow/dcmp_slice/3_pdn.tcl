# Slice power grid
set checkpoint $::env(OUT)/2_floorplan.odb
source flow/load.tcl

# Supply nets of the cells and the line SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and the TopMetal1 straps that are the slice's supply pins
# Each VDD and VSS pair takes 12 of every 75.6 um, which leaves the gaps between
# pairs to the top's own TopMetal1 straps. Straps of 6 um, tried for more cuts
# in the rails' via stacks, took the slice's extracted setup slack from -0.504
# to -0.758 ns before its ECO (run 17), which then ended at -0.103 ns.
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 75.6
define_pdn_grid -name slice -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid slice -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid slice -layer $supply_pin_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid slice -layers [list Metal1 $supply_pin_layer]

# Metal5 straps across the line SRAMs' Metal4 supply pins
# The 14 um pitch puts two VDD straps over the 38.8 um of VDD! pins at the pin edge.
set sram_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend sram_cells [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_cells] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 4.8 -pitch 14.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_pin_layer]
pdngen

# Every strap and macro reaches the pins; the cells are checked once they are legal
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_stage 3_pdn
write_db $out/3_pdn.odb
