# Global placement and scan stitching
set checkpoint $::env(OUT)/3_pdn.odb
source flow/load.tcl

# Anchor cells at the pins that they drive
# A level's settings may name, for a group of cells, the pin of the hardened
# blocks that the group reaches. The group is held at the mean position of
# those pins, on the side of the pins away from the blocks and beyond their
# keep-outs, while the global placer places the rest around it, and is then
# released for legalization. The placer's own regions count every fixed cell of
# the die into a region's area, and diverge (GPL-0304).
set anchored {}
if {[info exists placement_anchors]} {
    foreach {pattern pin} $placement_anchors {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $hardened_blocks} {
                lassign [[$inst findITerm $pin] getAvgXY] found x y
                lappend xs [expr {$x / double($dbu)}]
                lappend ys [expr {$y / double($dbu)}]
            }
        }
        set members [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
        if {![llength $xs] || ![llength $members]} {
            error "anchor $pattern: [llength $members] cells, [llength $xs] $pin pins"
        }
        set x [expr {[lindex [lsort -real $xs] 0] - 2 * $slice_keep_out_rows * $row_height - 50}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set offset 0.0
        foreach name $members {
            set inst [$block findInst $name]
            $inst setLocation [expr {round(($x - $offset) * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus FIRM
            lappend anchored $inst
            set offset [expr {$offset + 10.0}]
        }
        puts [format "anchor: %d cells of %s at %.1f %.1f um, the mean of %d %s pins" \
            [llength $members] $pattern $x $y [llength $xs] $pin]
    }
}

# Hold a register array in rows
# A level's settings may lay a register array out as rows, one row of cells for
# each entry in order of bit, with a free row between two entries for the
# logic that reads them, and the entries split into side-by-side halves. Each
# entry's gated clock then reaches one row, and each bit's cells form a column.
# The cells are held there while the global placer places the rest, and are
# then released for legalization.
if {[info exists register_array]} {
    set core [$block getCoreArea]
    set array_lx [expr {[$core xMin] / double($dbu) + [dict get $register_array x_offset]}]
    set array_ly [expr {[$core yMin] / double($dbu) + [dict get $register_array first_row] * $row_height}]
    set entries_per_half [dict get $register_array entries_per_half]
    set cell_sites [dict get $register_array cell_sites]
    set half_sites [dict get $register_array half_sites]
    set held 0
    foreach inst [$block getInsts] {
        if {![regexp [dict get $register_array pattern] [$inst getName] -> entry bit]} {
            continue
        }
        set half [expr {$entry / $entries_per_half}]
        set row [expr {2 * ($entry % $entries_per_half)}]
        set site [expr {$half * $half_sites + $bit * $cell_sites}]
        $inst setLocation [expr {round(($array_lx + $site * $site_width) * $dbu)}] \
            [expr {round(($array_ly + $row * $row_height) * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        incr held
    }
    if {$held != [dict get $register_array cells]} {
        error "register array: [dict get $register_array cells] cells expected, $held matched"
    }
    puts [format "register array: %d cells in rows from %.2f %.2f um" $held $array_lx $array_ly]
}

# Timing-driven global placement
# A target density of 0.65 leaves a third of each bin for repair and clock tree buffers.
global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

# Scan chains by location
source flow/scan_stitch.tcl

# Buffer every port, chains included, so that each one sees a single cell
buffer_ports

estimate_parasitics -placement
report_stage 4_1_global_place
write_db $out/4_1_global_place.odb
