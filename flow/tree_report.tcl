# Clock tree composition by clock
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Walk each clock from its port through buffers, inverters and clock gates
set lines {}
foreach clock {clk_core clk_link clk_reg} {
    set cells {}
    set levels {}
    set sinks 0
    set front [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $front]} {
        lassign [lindex $front 0] net depth
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output [expr {[string match sg13g2_*gcp* $master] ? "GCLK" : [string match sg13g2_inv* $master] ? "Y" : "X"}]
            set kind [expr {[string match sg13g2_*gcp* $master] ? "gate" : "buffer"}]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] || $kind eq "gate"} {
                if {$kind eq "gate" && [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
                    continue
                }
                dict incr cells $master
                set next [[$inst findITerm $output] getNet]
                set level [expr {$depth + ($kind eq "buffer")}]
                if {$next ne "NULL"} {
                    lappend front [list $next $level]
                }
            } else {
                incr sinks
                dict incr levels $depth
            }
        }
    }
    set area 0.0
    set count 0
    set names {}
    dict for {master number} $cells {
        set box [[ord::get_db] findMaster $master]
        if {![string match sg13g2_*gcp* $master]} {
            set area [expr {$area + $number * [$box getWidth] * [$box getHeight] / double($dbu) / $dbu}]
            incr count $number
        }
        lappend names "$master $number"
    }
    set depths [lsort -integer [dict keys $levels]]
    lappend lines [format "%-9s sinks %5d  buffers %5d  %9.0f um2  buffer levels to a sink %d to %d" \
        $clock $sinks $count $area [lindex $depths 0] [lindex $depths end]]
    lappend lines "          [join [lsort $names] {, }]"
}
puts [join $lines "\n"]
if {[info exists ::env(TREE_REPORT)]} {
    set handle [open $::env(TREE_REPORT) w]
    puts $handle [join $lines "\n"]
    close $handle
}
