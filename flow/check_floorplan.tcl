# Floorplan and scan check
set design $::env(DESIGN)
source flow/$design/settings.tcl
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set misses {}
puts "check: $design at [file tail $::env(CHECKPOINT)]"

# Record and print a failure
proc fail {message} {
    lappend ::failures $message
    puts "check: FAIL $message"
}

# Area of a box in um2
proc area {box} {
    return [expr {([$box xMax] - [$box xMin]) / $::dbu * ([$box yMax] - [$box yMin]) / $::dbu}]
}

# Overlap of two boxes given as {xMin yMin xMax yMax}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}

# Corners of a box as a list
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Routing layers: signals on Metal1 to Metal5 with Metal5 on top, supply pins on
# TopMetal1 at the slice and TopMetal2 at the top
set supply_target [dict get {dcmp_slice TopMetal1 dcmp_top TopMetal2} $design]
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
if {[lindex $signal_layers 0] ni $metals || [lindex $signal_layers end] ne "Metal5"} {
    fail "signal layers are $signal_layers, not within Metal1 to Metal5 up to Metal5"
}
if {$supply_pin_layer ne $supply_target} {
    fail "supply pins are set on $supply_pin_layer, not $supply_target"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $supply_target} {
                    fail "supply pin [$bterm getName] is on $layer"
                }
            } elseif {$layer ni $metals} {
                fail "pin [$bterm getName] is on $layer"
            }
        }
    }
}

# Pins on their planned edges
foreach {edge patterns} $pin_edges {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set planned 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned 1
            }
        }
        if {!$planned} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set touches [dict get [list \
                west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] $edge]
            if {!$touches} {
                fail "pin $name is not on the $edge edge"
            }
        }
    }
}

# Supply taps on the north edge of the top
if {[info exists supply_taps]} {
    foreach {net count} $supply_taps {
        set taps 0
        foreach bpin [[$block findBTerm $net] getBPins] {
            if {[[$bpin getBBox] yMax] == [$die yMax]} {
                incr taps
            }
        }
        if {$taps != $count} {
            fail "$net has $taps taps on the north edge, not $count"
        }
    }
}

# Cells and macros
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        dict set macros [$inst getName] $inst
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
    }
}
set macros [lmap name [lsort -dictionary [dict keys $macros]] {dict get $macros $name}]

# Project the cell area to the routed design
# The outline is set for 56% once routed, so the growth still to come is added
# to the cells of an earlier stage.
set stage [file rootname [file tail $::env(CHECKPOINT)]]
if {$stage in {2_floorplan 3_pdn 4_1_global_place}} {
    set growth $allowance
} elseif {$stage eq "4_place"} {
    set growth $growth_after_placement
} else {
    set growth 0.0
}
puts [format "check: cell area %.0f um2 at %s, %.0f%% growth to come" $cell_area $stage [expr {100 * $growth}]]
set cell_area [expr {$cell_area * (1 + $growth)}]

# Keep-outs: no row and no cell within the keep-out of a macro
set keep_out_rows [expr {$design eq "dcmp_slice" ? $macro_keep_out_rows : $slice_keep_out_rows}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keep_out [expr {$keep_out_rows * $row_height}]
set zones {}
foreach inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lappend zones [list [expr {$x0 - $keep_out + 1}] [expr {$y0 - $keep_out + 1}] [expr {$x1 + $keep_out - 1}] [expr {$y1 + $keep_out - 1}]]
}
set row_ys [lsort -unique -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set legal 1
foreach cell $cells {
    if {[lsearch -sorted -integer $row_ys [lindex [$cell getLocation] 1]] < 0} {
        set legal 0
        break
    }
}
if {!$legal} {
    puts "check: cells are not legalized yet, so only the rows are held to the keep-outs"
}
foreach zone $zones inst $macros {
    set rows 0
    foreach row [$block getRows] {
        if {[overlap [corners [$row getBBox]] $zone] > 0} {
            incr rows
        }
    }
    set intruders 0
    foreach cell $cells {
        if {$legal && [overlap [corners [$cell getBBox]] $zone] > 0} {
            incr intruders
        }
    }
    if {$rows} {
        fail "$rows rows run into the keep-out of [$inst getName]"
    }
    if {$intruders} {
        fail "$intruders cells lie in the keep-out of [$inst getName]"
    }
}

# Macro arrangement and utilization of the partition
if {$design eq "dcmp_slice"} {
    # North pair R0 and south pair MX, pin edges facing the band between them
    foreach inst $macros orient $macro_orientations {
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName] is [$inst getOrient], not $orient"
        }
    }
    set north [lrange $macros 0 1]
    set south [lrange $macros 2 3]
    foreach upper $north {
        foreach lower $south {
            if {[[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
                fail "[$upper getName] is not north of [$lower getName], so the pin edges do not face a band"
            }
        }
    }
    set macro_area 0.0
    foreach inst $macros {
        set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    }
    set region [area $core]
    set utilization [expr {($cell_area + $macro_area) / $region}]
} else {
    # Slices at one x in the planned orientation, stacked with plain channels
    set previous ""
    foreach inst $macros {
        if {[$inst getOrient] ne $slice_orientation} {
            fail "[$inst getName] is [$inst getOrient], not $slice_orientation"
        }
        if {[[$inst getBBox] xMin] != [[[lindex $macros 0] getBBox] xMin]} {
            fail "[$inst getName] is not at the x of [[lindex $macros 0] getName]"
        }
        if {$previous ne ""} {
            set channel [expr {([[$previous getBBox] yMin] - [[$inst getBBox] yMax]) / $dbu}]
            if {$channel < 0 || $channel > $channel_limit} {
                fail [format "channel above %s is %.2f um" [$inst getName] $channel]
            }
        }
        set previous $inst
    }

    # Plain channels hold no cells
    set in_channels 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] != 0} {
            continue
        }
        foreach cell $cells {
            if {$legal && [overlap [corners [$cell getBBox]] [corners [$blockage getBBox]]] > 0} {
                incr in_channels
            }
        }
    }
    if {$in_channels} {
        fail "$in_channels cells lie in the plain channels"
    }

    # Top region: the rows left to the top's own cells, less the blocked channels
    set region 0.0
    foreach row [$block getRows] {
        set box [corners [$row getBBox]]
        set free [expr {[lindex $box 2] - [lindex $box 0]}]
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
                set hit [overlap $box [corners [$blockage getBBox]]]
                set free [expr {$free - $hit / ([lindex $box 3] - [lindex $box 1])}]
            }
        }
        set region [expr {$region + $free / $dbu * ($row_height / $dbu)}]
    }
    set utilization [expr {$cell_area / $region}]
}
puts [format "check: utilization %.1f%% of %.0f um2, target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] $region [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    # A miss listed in signoff/pending under utilization_DESIGN is printed
    # with its row and does not fail the check
    set listed ""
    if {[file exists signoff/pending]} {
        set channel [open signoff/pending]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^(\S+)} $line -> key] && $key eq "utilization_$design"} {
                set listed [string trim $line]
            }
        }
        close $channel
    }
    if {$listed eq ""} {
        fail [format "utilization is %.1f%%" [expr {100 * $utilization}]]
    } else {
        puts [format "check: MISS utilization is %.1f%%, listed in signoff/pending: %s" [expr {100 * $utilization}] $listed]
        lappend misses utilization_$design
    }
}

# Scan: every flop a scan flop, its enable connected
set scan_flops {}
foreach inst $cells {
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $cell]} {
        fail "[$inst getName] is a $cell, not a scan flop"
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
        if {[[$inst findITerm SCE] getNet] eq "NULL"} {
            fail "[$inst getName] has no scan enable"
        }
    }
}
puts "check: [llength $scan_flops] scan flops"

# Scan chains: the planned count, each from its scan-in port to its scan-out
# port. Chain loads are scan inputs and scan-out ports, seen through buffers.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match test_scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}
set planned {}
foreach {clock chains} $scan_chains {
    lappend planned {*}$chains
}
set stitched 0
foreach flop $scan_flops {
    if {[[$flop findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "check: chains not stitched yet, [llength $planned] planned"
} else {
    set seen [dict create]
    foreach chain $planned {
        set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        while {$end eq ""} {
            set next [chain_loads $net]
            if {[llength $next] != 1} {
                fail "chain $chain has [llength $next] successors after $length flops"
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                set end $object
                break
            }
            if {[dict exists $seen [$object getName]]} {
                fail "chain $chain meets [$object getName] twice"
                break
            }
            dict set seen [$object getName] $chain
            incr length
            set net [[$object findITerm Q] getNet]
        }
        if {$end ne "test_scan_out\[$chain\]"} {
            fail "chain $chain ends at '$end'"
        }
        puts "check: chain $chain, $length flops"
    }
    if {[dict size $seen] != [llength $scan_flops]} {
        fail "[dict size $seen] of [llength $scan_flops] scan flops are on the [llength $planned] chains"
    }
}

if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
if {[llength $misses]} {
    puts "check: floorplan and scan targets met but for the misses listed in signoff/pending: [join $misses {, }]"
} else {
    puts "check: floorplan and scan targets met"
}
