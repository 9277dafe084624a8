# Timing ECO on the routed database
set checkpoint $::env(OUT)/6_route.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires, with the corners' capacitance as sign-off takes it
# The kit's extraction rules are nominal only, and sign-off times the slow
# corner with 1.12 times their capacitance and the fast corner with 0.88 times.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_route.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/6_route.spef $out/6_route_$corner.spef $factor
    read_spef -corner $corner $out/6_route_$corner.spef
}
report_stage 6_3_extracted

# Note where every cell stands and what it is
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Balance the spread clock groups on the extracted wires
# The tree stage balances the word latches' mean against the registers' on
# placement estimates. Extraction put them 0.53 ns later at the slow corner in
# run 42, beyond the 0.5 ns that the port registers may stand from the mean
# of all register clock pins, so the balance is measured again here.
set spread_buffers 0
if {[info exists spread_clock_gates]} {
    source flow/spread_clock.tcl
    set gates [lmap inst [$block getInsts] {expr {[string match $spread_clock_gates [$inst getName]] ? $inst : [continue]}}]
    set spread_buffers [balance_spread_clock $gates spread_eco_balance {
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $out/6_route_$corner.spef
        }
    }]
}

# Split clock nets over the fanout limit
# The tree builder leaves up to 16 sinks on the root buffer of some gated
# branches, against the kit's limit of 8, and never repairs clock nets. Each
# such net gets a buffer for every 8 of its sinks, taken in order along the row.
set clock_splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y [$iterm getName]]
        }
    }
    if {[llength $sinks] <= 8} {
        continue
    }
    set sinks [lsort -real -index 0 $sinks]
    set name [$net getName]
    for {set first 0} {$first < [llength $sinks]} {incr first 8} {
        set group [lrange $sinks $first [expr {$first + 7}]]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group] / double($dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group] / double($dbu)}]
        # Each sink by its exact name: a list of names given to get_pins
        # escaped the brackets of names such as g_macro\[1\] once more, so
        # run 36 found none of one root's 16 sinks (RSZ-3015)
        set loads [lmap sink $group {sta::find_pin [lindex $sink 2]}]
        if {"NULL" in $loads || "" in $loads} {
            utl::error FLW 67 "eco: a sink of $name has no timing pin"
        }
        set count_before [llength [$block getInsts]]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
            -location [list $x $y] -buffer_name clock_split_$clock_splits -net_name clock_split_$clock_splits
        if {[llength [$block getInsts]] != $count_before + 1} {
            utl::error FLW 68 "eco: no clock buffer inserted on $name"
        }
        incr clock_splits
    }
}
puts "eco: $clock_splits clock buffers added on nets over the fanout limit"

# Buffer register clock pins far from their tree buffer
# The tree builder hangs some registers straight on a trunk net. In run 17 the
# slice's u_predictor.write_enable[3]_reg sat 613 um from its trunk buffer and
# read 183 ps of clock slew at typical once routed, over sign-off's 150 ps.
# Such a pin gets a buffer of its own here, ahead of the ECO's hold repair and
# routing.
set clock_pin_reach 300
set far_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $clock_pin_reach} {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$iterm getName]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_pin_buffer_$far_pins -net_name clock_pin_buffer_$far_pins
            [$iterm getNet] setSigType CLOCK
            incr far_pins
        }
    }
}
puts "eco: $far_pins register clock pins over $clock_pin_reach um from their driver buffered"

# Count what is left to repair
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
# The held test pins' trees count too, with their case analysis lifted as in
# the route stage's repair.
foreach name $held_test_ports {
    unset_case_analysis [get_ports $name]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
read_constraints
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" \
    $setup_slack $hold_slack $electrical]

if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0 || $clock_splits > 0 || $far_pins > 0 || $spread_buffers > 0} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set route_flags [expr {$allow_route_overflow ? {-allow_congestion} : {}}]

    # Repair on the extracted wires
    # With eco_placement_estimates in the level's settings, the nets that the
    # repair changes are estimated from their placement, and the extracted
    # parasitics are read again for the other nets. The block is then routed
    # globally afresh after the repair, because the router's incremental mode
    # stopped the repair with GRT-0703 on such estimates (run 13). Otherwise
    # the changed nets fall back to wire load models with no wire, inside the
    # router's incremental mode, which needs global routes for the whole
    # block in this session.
    set placement_estimates [expr {[info exists eco_placement_estimates] && $eco_placement_estimates}]
    if {$placement_estimates} {
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $out/6_route_$corner.spef
        }
    } else {
        global_route -congestion_report_file $reports/6_eco_congestion.rpt {*}$route_flags
        global_route -start_incremental
    }
    foreach name $held_test_ports {
        unset_case_analysis [get_ports $name]
    }
    repair_design -slew_margin 20 -cap_margin 20
    read_constraints

    # A level may repair some output ports to a larger external delay than
    # its constraints give, where the level above needs them earlier
    # (flow/LEVEL/6_eco.tcl)
    if {[file exists flow/$design/6_eco.tcl]} {
        source flow/$design/6_eco.tcl
    }
    if {[info exists eco_output_delays]} {
        dict for {port delay} $eco_output_delays {
            set_output_delay {*}[at_mean_arrival clk_core] -max $delay [get_ports $port]
        }
    }
    repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $eco_setup_margin
    if {[info exists eco_output_delays]} {
        read_constraints
    }

    # Repair hold, keeping setup slack for the rerouted wires
    # On the slice at cell Liberty 0.1.4 (run 16's database) this repair put a
    # 0.87 ns delay cell on the output of u_unmap.residual_depth[9], where it
    # took that path to -0.065 ns once routed. The hold margin is the level's.
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.15

    # Legalize only the new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Unroute every signal net
    # The detailed router cannot read back some of its own jogs at macro and
    # block pins from the database (DRT-1010, non-orthogonal wire), so every
    # signal net is routed again.
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] cells added or changed, $unrouted nets to route again"
    global_connect
    if {$placement_estimates} {
        global_route -congestion_report_file $reports/6_eco_congestion.rpt {*}$route_flags
    } else {
        global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt {*}$route_flags
    }

    # Route the touched nets, and repair antennas again where they break the ratio
    set_thread_count $::env(NUM_THREADS)
    detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
    set antenna_rounds 0
    while {[check_antennas] > 0 && $antenna_rounds < 8} {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        global_connect
        detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
        incr antenna_rounds
    }
    check_antennas -report_file $reports/6_eco_antennas.rpt

    # Write the database ahead of extraction
    # Extraction reorders every wire and drops the router's min-area patches,
    # so a database written after it breaks Metal2 to Metal4 minimum area.
    write_db $out/6_eco.odb

    # Timing after the ECO, on fresh extraction
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/6_eco.spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        exec python3 flow/scale_spef.py $out/6_eco.spef $out/6_eco_$corner.spef $factor
        read_spef -corner $corner $out/6_eco_$corner.spef
    }
} else {
    # Keep the routed database as it was read, since this session's
    # extraction has reordered its wires
    file copy -force $out/6_route.odb $out/6_eco.odb
}
report_stage 6_eco
