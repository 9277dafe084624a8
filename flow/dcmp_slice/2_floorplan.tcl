# Slice floorplan
set checkpoint $::env(OUT)/1_synth.v
source flow/load.tcl

# Measure the netlist without the buffers that ABC put in
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        dict set macros [$inst getName] $inst
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set macros [lmap name [lsort -dictionary [dict keys $macros]] {dict get $macros $name}]

# Area that scan and the tie cells will add for certain: each flop's scan twin,
# and a tie cell for every tied pin
set known_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[regexp {^sg13g2_df} [$master getName]]} {
        set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
        set known_area [expr {$known_area + [$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu - $area}]
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set tied [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 2}]
            }
        }
        set known_area [expr {$known_area + $tied * $area}]
    }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# Core outline
# Scan twins and the tie cells of the flops without reset are counted exactly
# above, and the measured growth to the routed design is added. Cells and
# macros then fill 56% of the core once routed. The height is two macro rows and
# the band between them. With this slice's 2.33 mm2 core and the top's 1.3 mm2
# region, 162 rows (612.36 um) make the die 1.6:1: four slices, three 37.8 um
# channels and the north supply bus stack to about 2.67 mm, and the top's strip,
# a slice and the east region come to about 4.3 mm. The band between the macro
# rows is then 230 um.
set placed_area [expr {($cell_area + $known_area) * (1 + $allowance)}]
set core_area [expr {($placed_area + $macro_area) / $utilization_target}]
set core_rows 162
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin_x [expr {16 * $site_width}]

# Keep the die within the frozen outline
# Where the core that the netlist asks for would make the die wider than the
# outline, the core stops at the outline and the shortfall is printed.
set width_limit [expr {floor(($outline_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
if {$core_width > $width_limit} {
    puts [format "outline: core of %.2f um capped at %.2f um by the outline's width of %.2f um, %.0f um2 short" \
        $core_width $width_limit $outline_width [expr {($core_width - $width_limit) * $core_height}]]
    set core_width $width_limit
}
set margin_y [expr {2 * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
puts [format "outline: cells %.0f um2, scan and ties %.0f um2, %.0f%% allowance, macros %.0f um2, at %.0f%% %.0f um2, core %.2f x %.2f um" \
    $cell_area $known_area [expr {100 * $allowance}] $macro_area [expr {100 * $utilization_target}] $core_area $core_width $core_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Tracks on the cells' grid, and the routing layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal [join $signal_layers -]

# Give every tied pin a tie cell of its own, then drop the ABC buffers
set tie_lib [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $tie_lib/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $tie_lib/sg13g2_tiehi/L_HI
remove_buffers

# Line SRAMs
# The four macros form a 2x2 block at the east end. The north pair is R0 and the
# south pair MX, so both pin edges face the band between them. The two macros of
# a pair stand their two keep-outs apart.
set keep_out [expr {$macro_keep_out_rows * $row_height}]
set macro_gap [expr {2 * $keep_out}]
set east_x [expr {floor(($core_ux - $macro_width) / $track_x) * $track_x}]
set west_x [expr {floor(($east_x - $macro_gap - $macro_width) / $track_x) * $track_x}]
set north_y [expr {$core_uy - $macro_height}]
set south_y $core_ly
set places [list $west_x $north_y $east_x $north_y $west_x $south_y $east_x $south_y]
foreach inst $macros orient $macro_orientations {x y} $places {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Keep-outs round every macro
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out

# Keep global placement four more rows off the pin edges, where 348 pins a macro
# escape on Metal2 and Metal3. Repair and legalization may still use the space.
set pin_keep_out [expr {4 * $row_height}]
set band_ly [expr {$south_y + $macro_height}]
set band_uy $north_y
set block_lx [expr {round(($west_x - $keep_out) * $dbu)}]
set block_ux [expr {round($core_ux * $dbu)}]
foreach {low high} [list [expr {$band_ly + $keep_out}] [expr {$band_ly + $keep_out + $pin_keep_out}] \
                         [expr {$band_uy - $keep_out - $pin_keep_out}] [expr {$band_uy - $keep_out}]] {
    set blockage [odb::dbBlockage_create $block $block_lx [expr {round($low * $dbu)}] $block_ux [expr {round($high * $dbu)}]]
    $blockage setSoft
}

# Pins: the input side on the west edge, the output stream on the east edge in front of the band
foreach {edge patterns} $pin_edges {
    set names($edge) {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names($edge) [get_name $port]
        }
    }
}
set_io_pin_constraint -pin_names $names(west) -region left:*
set_io_pin_constraint -pin_names $names(east) -region [format "right:%.2f-%.2f" $band_ly $band_uy]

# Spread the pins over nine tenths of their edges, so that the top's wires to them do not crowd
set west_spacing [expr {0.9 * $die_uy / [llength $names(west)]}]
set east_spacing [expr {0.9 * ($band_uy - $band_ly) / [llength $names(east)]}]
set pin_spacing [expr {floor(min($west_spacing, $east_spacing) / $track_y) * $track_y}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance $pin_spacing

# Scan flops before the power grid
source flow/scan_swap.tcl

report_stage 2_floorplan
write_db $out/2_floorplan.odb
