# Fill cells of the functional ECO
# Cells are placed in the room of the fill cells, which are taken out first.
# Afterwards the fill cells come back under their own names wherever no new
# cell stands, and the sites freed by removed cells, fill and logic alike,
# that the new cells leave free get new fill cells, widest first, in the row's
# orientation. The legalizer's filler_placement is not used, because it does
# not see cells created after its last run and fills over them.
set eco_fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Remove every fill cell, and return each one's name, cell, place and orientation
proc eco_take_fill {} {
    set fills {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::eco_fill_masters} {
            lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    return $fills
}

proc eco_place_fill {name master x y orient} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Put the fill back around the added cells, and fill the freed sites (row,
# left and right edge of each) that they leave; returns the names of the fill
# cells that did not come back and the number of new ones
proc eco_give_fill {fills added freed prefix} {
    set rows {}
    foreach inst $added {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set orients {}
    foreach row [$::block getRows] {
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }
    set widths {}
    foreach master $::eco_fill_masters {
        lappend widths [list $master [[[ord::get_db] findMaster $master] getWidth]]
    }

    set removed {}
    foreach fill $fills {
        lassign $fill name master x y orient
        set inst [eco_place_fill $name $master $x $y $orient]
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} {
            continue
        }
        foreach span [dict get $rows [$box yMin]] {
            if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
                lappend freed [list [$box yMin] [$box xMin] [$box xMax]]
                odb::dbInst_destroy $inst
                lappend removed $name
                break
            }
        }
    }

    set count 0
    foreach entry $freed {
        lassign $entry row left right
        set taken {}
        if {[dict exists $rows $row]} {
            foreach span [dict get $rows $row] {
                if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
                    lappend taken $span
                }
            }
        }
        set edge $left
        foreach span [concat [lsort -integer -index 0 $taken] [list [list $right $right]]] {
            set gap_end [expr {min([lindex $span 0], $right)}]
            while {$edge < $gap_end} {
                foreach entry $widths {
                    lassign $entry master width
                    if {$edge + $width <= $gap_end} {
                        eco_place_fill $prefix$count $master $edge $row [dict get $orients $row]
                        incr count
                        set edge [expr {$edge + $width}]
                        break
                    }
                }
            }
            set edge [expr {max($edge, [lindex $span 1])}]
        }
    }
    return [list $removed $count]
}
