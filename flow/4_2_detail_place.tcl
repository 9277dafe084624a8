# Repair and detailed placement
set checkpoint $::env(OUT)/4_1_global_place.odb
source flow/load.tcl

# Share tie cells between nearby pins
# The floorplan gives every tied pin a tie cell of its own, so global
# placement puts each one beside its pin. Where the level's settings ask for
# it, the pins in each square of the given side share the first tie cell of
# their kind there, up to the given fanout, and the other tie cells go.
if {[llength $tie_sharing]} {
    set side [expr {round([dict get $tie_sharing distance] * $dbu)}]
    set groups {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master]} {
            continue
        }
        set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        lassign [[lindex $loads 0] getAvgXY] found x y
        dict lappend groups [list $master [expr {$x / $side}] [expr {$y / $side}]] [list $inst [lindex $loads 0]]
    }
    set removed 0
    dict for {key members} $groups {
        for {set first 0} {$first < [llength $members]} {incr first [dict get $tie_sharing fanout]} {
            set shared [lrange $members $first [expr {$first + [dict get $tie_sharing fanout] - 1}]]
            set driver [lindex $shared 0 1]
            foreach member [lrange $shared 1 end] {
                lassign $member inst load
                set net [$load getNet]
                $load disconnect
                $load connect [$driver getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    puts [format "ties: %d tie cells removed, pins share one in each %.0f um square up to %d" \
        $removed [dict get $tie_sharing distance] [dict get $tie_sharing fanout]]
}

# Repair slew, capacitance and fanout on placed wires
estimate_parasitics -placement
repair_design
report_stage 4_2_repair_design

# Repair setup: size up the weak drivers of wide enables and port buffers
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell reaches the supply pins
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 4_place
write_db $out/4_place.odb
