# Top power grid
set checkpoint $::env(OUT)/2_floorplan.odb
source flow/load.tcl
set core [$block getCoreArea]
set die [$block getDieArea]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Slices and their TopMetal1 supply pins
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend slices $inst
    }
}
set slice_master [[lindex $slices 0] getMaster]
set slice_x [lindex [[lindex $slices 0] getLocation] 0]
set straps {}
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] == [$slice_master getHeight]} {
                dict set straps [$box xMin] [list [$mterm getSigType] [$box getDX]]
            }
        }
    }
}
set edges [lsort -integer [dict keys $straps]]
lassign [dict get $straps [lindex $edges 0]] first_type strap_width
set pair_spacing [expr {[lindex $edges 1] - [lindex $edges 0] - $strap_width}]
set strap_pitch [expr {[lindex $edges 2] - [lindex $edges 0]}]

# Core grid: cell rails, TopMetal1 straps over the whole die in the gaps
# between the slices' pairs, and TopMetal2 straps across everything
# The top's pairs (top_strap_width and top_strap_spacing in the settings) are
# centred in the gaps, and the offset places the centre of a pair's first strap.
set top_width [expr {round($top_strap_width * $dbu)}]
set top_spacing [expr {round($top_strap_spacing * $dbu)}]
set gap_centre [expr {[lindex $edges 0] + ($strap_pitch + 2 * $strap_width + $pair_spacing) / 2}]
set offset [expr {($slice_x + $gap_centre - (2 * $top_width + $top_spacing) / 2 + $top_width / 2 - [$core xMin]) % $strap_pitch}]
define_pdn_grid -name top -voltage_domains CORE -starts_with $first_type
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch [expr {$strap_pitch / double($dbu)}] -offset [expr {$offset / double($dbu)}] -extend_to_boundary

# North supply bus: two TopMetal2 rails along the north edge, VDD outside,
# landing on every TopMetal1 strap
set core_height [expr {[$core dy] / double($dbu)}]
set bus_offset [expr {$core_height - 2 * $bus_width - $bus_spacing}]
add_pdn_stripe -grid top -layer $supply_pin_layer -width $bus_width -spacing $bus_spacing \
    -pitch [expr {2 * ($bus_width + $bus_spacing)}] -offset $bus_offset -number_of_straps 1 -starts_with GROUND

# TopMetal2 straps across the slices and the top, ending short of the bus
# Twelve pairs repeat with the slices, one of them centred in each channel, so
# that no strap runs along a slice's edge.
set slice_y [lsort -integer [lmap inst $slices {lindex [$inst getLocation] 1}]]
set slice_pitch [expr {([lindex $slice_y 1] - [lindex $slice_y 0]) / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set strap2_width 6.0
set strap2_spacing 6.0
set strap2_pitch [expr {$slice_pitch / 12}]
set channel_center [expr {([lindex $slice_y 0] - [$core yMin]) / double($dbu) + ($slice_height + $slice_pitch) / 2}]
set strap2_offset [expr {fmod($channel_center - $strap2_width / 2 - $strap2_spacing / 2, $strap2_pitch)}]
set strap2_count [expr {int(($bus_offset - $bus_spacing - $strap2_offset - 2 * $strap2_width - $strap2_spacing) / $strap2_pitch) + 1}]
add_pdn_stripe -grid top -layer $supply_pin_layer -width $strap2_width -spacing $strap2_spacing \
    -pitch $strap2_pitch -offset $strap2_offset -number_of_straps $strap2_count -extend_to_boundary
add_pdn_connect -grid top -layers [list Metal1 TopMetal1]
add_pdn_connect -grid top -layers [list TopMetal1 $supply_pin_layer]

# Gaps in the VDD rail, through which the VSS taps reach their own rail
set layer [$tech findLayer $supply_pin_layer]
set tap_width 20.0
set tap_count [expr {[dict get $supply_taps VDD] + [dict get $supply_taps VSS]}]
set die_width [expr {[$die dx] / double($dbu)}]
set gap_low [expr {[$core yMax] - round(($bus_width + $bus_spacing / 2) * $dbu)}]
set gaps {}
set gap_phase [expr {[$core xMin] + $offset - $top_width / 2 + ($strap_pitch + 2 * $top_width + $top_spacing) / 2}]
for {set tap 0} {$tap < $tap_count} {incr tap} {
    set spread [expr {$die_width * ($tap + 0.5) / $tap_count * $dbu}]
    set center [expr {$gap_phase + $strap_pitch * round(($spread - $gap_phase) / $strap_pitch)}]
    set low [expr {$center - round($tap_width / 2 * $dbu)}]
    set high [expr {$center + round($tap_width / 2 * $dbu)}]
    lappend taps [expr {$tap % 2 ? "VSS" : "VDD"}] $low $high
    if {$tap % 2} {
        set clear [expr {round($bus_spacing * $dbu)}]
        lappend gaps [odb::dbObstruction_create $block $layer [expr {$low - $clear}] $gap_low \
            [expr {$high + $clear}] [$die yMax]]
    }
}

# The slices' TopMetal1 pins meet the TopMetal2 straps
define_pdn_grid -name slices -macro -cells [$slice_master getName] -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins
foreach gap $gaps {
    odb::dbObstruction_destroy $gap
}

# Rails as built, which pdngen puts on the layer's grid
foreach name {VDD VSS} {
    set rail($name) 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] == round($bus_width * $dbu)} {
                set rail($name) [expr {max($rail($name), [$box yMin])}]
            }
        }
    }
}

# Taps on the north edge: each one a TopMetal2 pin from the die edge to its own rail
foreach {name low high} $taps {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
    }
    set bottom $rail($name)
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer $low $bottom $high [$die yMax] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $low $bottom $high [$die yMax]
    $bpin setPlacementStatus FIRM
}

# The top's TopMetal1 straps keep clear of the slices' own
set clearance 1e9
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            foreach edge $edges {
                set low [expr {$slice_x + $edge}]
                set high [expr {$low + [lindex [dict get $straps $edge] 1]}]
                set clearance [expr {min($clearance, max($low - [$box xMax], [$box xMin] - $high))}]
            }
        }
    }
}
puts [format "TopMetal1 clearance to the slices' straps: %.2f um" [expr {$clearance / double($dbu)}]]
if {$clearance < [[$tech findLayer TopMetal1] getSpacing]} {
    utl::error FLW 25 "the top's TopMetal1 straps run into the slices' straps"
}

# Every strap, slice and tap is connected
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_stage 3_pdn
write_db $out/3_pdn.odb
