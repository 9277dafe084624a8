# Spread clock groups on the routed slice

# Collect the sinks behind the gates, by instance name
proc spread_sinks {gates} {
    set sinks {}
    set pending [lmap gate $gates {[$gate findITerm GCLK] getNet}]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } else {
                dict set sinks [$inst getName] 1
            }
        }
    }
    return $sinks
}

# Find the load on the clock port's net that leads to the gates, and the others
proc spread_roots {gate} {
    set root [$gate findITerm CLK]
    while {![llength [[$root getNet] getBTerms]]} {
        set driver ""
        foreach iterm [[$root getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error FLW 75 "spread clock gate [$gate getName] has no path to a clock port"
        }
        set root [[$driver getInst] findITerm A]
    }
    set others {}
    foreach iterm [[$root getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getName] ne [$root getName]} {
            lappend others $iterm
        }
    }
    return [list $root $others]
}

# Mean clock arrival of the gated sinks and of the other registers, by corner
proc spread_means {sinks} {
    set times {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set side [expr {[dict exists $sinks [[sta::sta_to_db_inst [$pin instance]] getName]] ? "gated" : "registers"}]
            dict for {corner time} $corners {
                dict lappend times $side,$corner $time
            }
        }
    }
    return [dict map {key values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}}]
}

# Balance the two means at the slow corner
# The earlier side takes a chain of sg13g2_buf_8 at its root, about 0.11 ns
# each, and a second pass uses the step that the first one measured. The
# refresh script sets the parasitics again after each pass.
proc balance_spread_clock {gates prefix refresh} {
    lassign [spread_roots [lindex $gates 0]] gate_root register_roots
    set sinks [spread_sinks $gates]
    set means [spread_means $sinks]
    puts [format "spread clock: gated sinks' mean %.3f ns, registers' mean %.3f ns at slow" \
        [dict get $means gated,slow] [dict get $means registers,slow]]
    set step 0.11
    set added 0
    foreach pass {1 2} {
        set gap [expr {[dict get $means registers,slow] - [dict get $means gated,slow]}]
        set count [expr {int(round(abs($gap) / $step))}]
        if {$count == 0} {
            break
        }
        set loads [expr {$gap > 0 ? [list $gate_root] : $register_roots}]
        set pins [lmap iterm $loads {sta::find_pin [$iterm getName]}]
        lassign [[lindex $loads 0] getAvgXY] found x y
        set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        for {set stage 0} {$stage < $count} {incr stage} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
                -buffer_name ${prefix}_${pass}_$stage -net_name ${prefix}_net_${pass}_$stage
            foreach iterm $loads {
                [$iterm getNet] setSigType CLOCK
            }
        }
        incr added $count
        uplevel #0 $refresh
        set before $gap
        set means [spread_means $sinks]
        set gap [expr {[dict get $means registers,slow] - [dict get $means gated,slow]}]
        puts [format "spread clock: pass %d, %d sg13g2_buf_8 ahead of the %s, gap %.3f ns to %.3f ns" $pass $count \
            [expr {$before > 0 ? "gates" : "registers"}] $before $gap]
        if {abs($before - $gap) > 0.01} {
            set step [expr {abs($before - $gap) / $count}]
        }
    }
    puts [format "spread clock: %d buffers added; mean at slow %.3f ns gated, %.3f ns registers; at fast %.3f ns gated, %.3f ns registers" \
        $added [dict get $means gated,slow] [dict get $means registers,slow] [dict get $means gated,fast] [dict get $means registers,fast]]
    return $added
}
