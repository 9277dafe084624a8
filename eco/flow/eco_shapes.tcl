# Outlines around the functional ECO's new cells for its picture
read_db $::env(CHECKPOINT)
source $::env(EDITS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(SHAPES) w]

# New cells of the ECO, fill aside, and the window around them
set new {}
foreach entry $eco_created {
    lassign $entry name master
    if {![string match sg13g2_fill_* $master]} {
        dict set new $name 1
    }
}
set window {}
dict for {name -} $new {
    set box [[$block findInst $name] getBBox]
    if {![llength $window]} {
        set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set window [list [expr {min([lindex $window 0], [$box xMin])}] [expr {min([lindex $window 1], [$box yMin])}] \
        [expr {max([lindex $window 2], [$box xMax])}] [expr {max([lindex $window 3], [$box yMax])}]]
}
set margin [expr {20 * $dbu}]
lassign $window left bottom right top
set left [expr {$left - $margin}]
set bottom [expr {$bottom - $margin}]
set right [expr {$right + $margin}]
set top [expr {$top + $margin}]

# Write a box in microns under its kind
proc shape {kind box} {
    puts $::output [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($::dbu)}] \
        [expr {[$box yMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

puts $output [format "die %.3f %.3f %.3f %.3f" [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
        continue
    }
    set master [$inst getMaster]
    if {[dict exists $new [$inst getName]]} {
        shape [expr {[$inst findITerm SCD] ne "NULL" ? "eco_flop" : "eco_cell"}] $box
    } elseif {[$master getType] eq "BLOCK"} {
        shape macro $box
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        shape flop $box
    } elseif {[$master getType] eq "CORE" && ![string match sg13g2_fill_* [$master getName]]} {
        shape cell $box
    }
}
close $output
puts "eco shapes: [dict size $new] new cells in a window of [expr {($right - $left) / $dbu}] x [expr {($top - $bottom) / $dbu}] um"
