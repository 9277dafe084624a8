# Centring of the slice registers against the word latches

# Take one buffer out of a chain, its loads moving to its input net
proc remove_chain_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# Centre the registers on the mean of all register clock pins at the slow corner
# Sign-off holds every register on a port path within 0.5 ns of that mean, and
# the word latches, four fifths of the pins, set it. The registers' chain loses
# or gains sg13g2_buf_8 until the midpoint of their earliest and latest arrival
# is within half a step of the mean. Returns the number of buffers changed.
proc centre_spread_clock {gates prefix refresh} {
    lassign [spread_roots [lindex $gates 0]] gate_root register_roots
    while {[llength $register_roots] == 1 && [string match spread_*balance_* [[[lindex $register_roots 0] getInst] getName]]} {
        set net [[[lindex $register_roots 0] getInst] findITerm X]
        set register_roots [lmap iterm [[$net getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    set sinks [spread_sinks $gates]
    set step 0.10
    set changed 0
    foreach pass {1 2} {
        lassign [spread_range $sinks] low high mean
        set offset [expr {($low + $high) / 2 - $mean}]
        puts [format "spread clock: registers %.3f to %.3f ns, mean of all %.3f ns at slow, midpoint %+.3f ns off" \
            $low $high $mean $offset]
        set count [expr {int(round(abs($offset) / $step))}]
        if {$count == 0} {
            break
        }
        if {$offset > 0} {
            # Remove chain buffers next to the registers' root loads
            set removed 0
            while {$removed < $count} {
                set net [[lindex $register_roots 0] getNet]
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![string match spread_*balance_* [$driver getName]]} {
                    break
                }
                remove_chain_buffer $driver
                incr removed
            }
            if {$removed == 0} {
                break
            }
            incr changed $removed
            puts "spread clock: pass $pass, $removed chain buffers removed ahead of the registers"
        } else {
            set pins [lmap iterm $register_roots {sta::find_pin [$iterm getName]}]
            lassign [[lindex $register_roots 0] getAvgXY] found x y
            for {set stage 0} {$stage < $count} {incr stage} {
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
                    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
                    -buffer_name ${prefix}_${pass}_$stage -net_name ${prefix}_net_${pass}_$stage
                foreach iterm $register_roots {
                    [$iterm getNet] setSigType CLOCK
                }
            }
            incr changed $count
            puts "spread clock: pass $pass, $count sg13g2_buf_8 added ahead of the registers"
        }
        uplevel #0 $refresh
    }
    return $changed
}

# Earliest and latest arrival of the registers outside the groups, and the mean of all, at slow
proc spread_range {sinks} {
    set times {}
    set all {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set time [expr {[dict get $corners slow] * 1e9}]
            lappend all $time
            if {![dict exists $sinks [[sta::sta_to_db_inst [$pin instance]] getName]]} {
                lappend times $time
            }
        }
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
}
