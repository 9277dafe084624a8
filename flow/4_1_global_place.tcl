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
