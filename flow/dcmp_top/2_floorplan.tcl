# Top floorplan
set checkpoint $::env(OUT)/1_synth.v
source flow/load.tcl

# Measure the top's own cells without the buffers that ABC put in, and find the slices
set cell_area 0.0
set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        dict set slices [$inst getName] $inst
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set slices [lmap name [lsort -dictionary [dict keys $slices]] {dict get $slices $name}]

# Area that scan and the tie cells will add for certain: each flop's scan twin,
# and a tie cell for every group of tied pins that may share one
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
        set known_area [expr {$known_area + ceil($tied / double([dict get $tie_sharing fanout])) * $area}]
    }
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Column of slices
# Channels take whole rows within the 40 um limit (ten rows, 37.8 um). A band of
# whole rows along the north edge carries the TopMetal2 supply bus.
set channel [expr {floor($channel_limit / $row_height) * $row_height}]
set bus_band [expr {ceil((2 * $bus_width + 2 * $bus_spacing) / $row_height) * $row_height}]
set core_height [expr {[llength $slices] * $slice_height + ([llength $slices] - 1) * $channel + $bus_band}]

# Top region: the west strip and the east region
# Scan and the tie cells are counted above, and the measured growth to the
# routed design is added, as in the slice. The cells then fill 56% of the
# region's rows once routed. The keep-outs west and east of each slice hold
# no rows, so the region is that much larger.
# The east region is one column of output port buffers, 50 sites wide. The strip
# is at least wide enough for the south pins at four Metal2 tracks each.
set placed_area [expr {($cell_area + $known_area) * (1 + $allowance)}]
set side_keep_outs [expr {2 * [llength $slices] * $slice_keep_out_rows * $row_height * $slice_height}]
set region_area [expr {$placed_area / $utilization_target + $side_keep_outs}]
set east_width [expr {50 * $site_width}]
set south_count 0
foreach pattern [dict get $pin_edges south] {
    incr south_count [llength [get_ports $pattern]]
}
set strip_width [expr {max($region_area / $core_height - $east_width, 4 * $south_count * $track_x)}]
set strip_width [expr {ceil($strip_width / $site_width) * $site_width}]

# Die, within the frozen outline
# Where the strip that the growth asks for would make the die wider than the
# outline, the strip stops at the outline and the shortfall is printed.
set margin_x [expr {16 * $site_width}]
set strip_limit [expr {floor(($outline_width - 2 * $margin_x - $slice_width - $east_width) / $site_width + 1e-6) * $site_width}]
if {$strip_width > $strip_limit} {
    puts [format "outline: strip of %.2f um capped at %.2f um by the outline's width of %.2f um, %.0f um2 of rows short" \
        $strip_width $strip_limit $outline_width [expr {($strip_width - $strip_limit) * $core_height}]]
    set strip_width $strip_limit
}
set core_width [expr {$strip_width + $slice_width + $east_width}]
set margin_y [expr {2 * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
puts [format "outline: top cells %.0f um2, scan and ties %.0f um2, %.0f%% allowance, at %.0f%% %.0f um2, strip %.2f um, core %.2f x %.2f um, die %.2f x %.2f um (%.2f:1)" \
    $cell_area $known_area [expr {100 * $allowance}] [expr {100 * $utilization_target}] $region_area $strip_width $core_width $core_height \
    $die_ux $die_uy [expr {$die_ux / $die_uy}]]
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

# Slices, stacked from north to south at the same x
set slice_x [expr {$core_lx + $strip_width}]
set slice_y [expr {$core_uy - $bus_band - $slice_height}]
foreach inst $slices {
    place_macro -macro_name [$inst getName] -location [list $slice_x $slice_y] -orientation $slice_orientation -exact
    $inst setPlacementStatus FIRM
    set slice_y [expr {$slice_y - $slice_height - $channel}]
}

# Keep-outs round the slices, and no cells in the plain channels or under the bus
set keep_out [expr {$slice_keep_out_rows * $row_height}]
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out
set slice_lx [expr {round($slice_x * $dbu)}]
set slice_ux [expr {round(($slice_x + $slice_width) * $dbu)}]
foreach inst $slices {
    set box [$inst getBBox]
    odb::dbBlockage_create $block $slice_lx [$box yMax] $slice_ux [expr {[$box yMax] + round($channel * $dbu)}]
}

# Pins: lanes on the west edge next to the deskew, slice streams east of their slices, the rest on the south edge under the strip
foreach {edge patterns} $pin_edges {
    set names($edge) {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names($edge) [get_name $port]
        }
    }
}

# Lanes, evenly over the north half of the west edge in bit order
set west_spacing [expr {$die_uy / 2 / ([llength $names(west)] + 1)}]
set west_y [expr {$die_uy / 2}]
foreach name [lsort -dictionary $names(west)] {
    set west_y [expr {$west_y + $west_spacing}]
    place_pin -pin_name $name -layer Metal3 -location [list 0 [expr {round($west_y / $track_y) * $track_y}]] \
        -pin_size [list [expr {3 * $track_x}] [expr {[[$tech findLayer Metal3] getWidth] / double($dbu)}]] -force_to_die_boundary
}
set_io_pin_constraint -pin_names $names(south) -region [format "bottom:%.2f-%.2f" $core_lx [expr {$core_lx + $strip_width}]]

# Field s of each bf_* bus leaves directly east of slice s's output pins
set out_low 1e9
set out_high 0
foreach mterm [$slice_master getMTerms] {
    if {[string match out_* [$mterm getName]]} {
        set box [$mterm getBBox]
        set out_low [expr {min($out_low, [$box yMin] / double($dbu))}]
        set out_high [expr {max($out_high, [$box yMax] / double($dbu))}]
    }
}
set index 0
foreach inst $slices {
    set field {}
    foreach port [get_ports bf_*] {
        set name [get_name $port]
        set bus [regsub {\[\d+\]$} $name {}]
        set width [llength [get_ports $bus*]]
        set bit [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
        if {$bit / ($width / [llength $slices]) == $index} {
            lappend field $name
        }
    }
    lassign [$inst getLocation] x y
    set_io_pin_constraint -pin_names $field \
        -region [format "right:%.2f-%.2f" [expr {$y / double($dbu) + $out_low}] [expr {$y / double($dbu) + $out_high}]]
    incr index
}
place_pins -hor_layers Metal3 -ver_layers Metal2

# Scan flops before the power grid
source flow/scan_swap.tcl

report_stage 2_floorplan
write_db $out/2_floorplan.odb
