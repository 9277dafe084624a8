# Delay cells in front of hold endpoints
# Every endpoint under the margin at either corner gets the smallest of the
# cells that reaches the margin, and another in front of it while the largest
# falls short. Each cell stands at its endpoint, so that the extracted wire of
# the net that it splits still holds up to the cell. The edits come back as
# {cell x y {endpoint}}, in the order in which they must be inserted.
proc endpoint_hold {pin} {
    return [get_property [lindex [find_timing_paths -to $pin -path_delay min -sort_by_slack] 0] slack]
}

proc endpoint_setup {pin} {
    return [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
}

proc hold_cells {prefix margin cells setup_floor max_cells} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {$endpoint ni $endpoints} {
            lappend endpoints $endpoint
        }
    }
    puts "$prefix: [llength $endpoints] endpoints under the hold margin of $margin ns"

    set edits {}
    set index 0
    foreach endpoint $endpoints {
        set pin [sta::find_pin $endpoint]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        set before [endpoint_hold $pin]
        set count 0
        while {[endpoint_hold $pin] < $margin && $count < $max_cells} {
            set name ${prefix}_$index
            insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location $location \
                -buffer_name $name -net_name $name

            # The new cell drives the endpoint, under a name that may carry a suffix
            foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set name [[$iterm getInst] getName]
                }
            }
            set chosen [lindex $cells 0]
            foreach cell [lrange $cells 1 end] {
                if {[endpoint_hold $pin] >= $margin} {
                    break
                }
                replace_cell [get_cells $name] $cell
                set chosen $cell
            }
            if {[endpoint_setup $pin] < $setup_floor} {
                utl::error FLW 78 [format "%s: %s takes %s to %.3f ns of setup at slow, under the floor of %.3f ns" \
                    $prefix $chosen $endpoint [endpoint_setup $pin] $setup_floor]
            }
            lappend edits [list $chosen {*}$location [list $endpoint]]
            incr index
            incr count
        }
        puts [format "%s: %s hold %.3f to %.3f ns with %d delay cells, setup %.3f ns at slow" \
            $prefix $endpoint $before [endpoint_hold $pin] $count [endpoint_setup $pin]]
        if {[endpoint_hold $pin] < $margin} {
            utl::error FLW 79 "$prefix: $endpoint stays under the hold margin after $count delay cells"
        }
    }
    return $edits
}
