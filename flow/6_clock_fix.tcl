# Clock pin slew repair on the routed database
set checkpoint $::env(OUT)/6_eco.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Levels without a clock pin slew limit pass through
if {[file exists flow/$design/6_clock_fix.tcl]} {
    source flow/$design/6_clock_fix.tcl
}
if {![info exists clock_pin_slew_limit]} {
    puts "clock fix: no limit set, database kept"
    file copy -force $out/6_eco.odb $out/6_fix.odb
    file mtime $out/6_fix.odb [clock seconds]
    exit
}

# Extract the routed wires, with the corners' capacitance as sign-off takes it
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_fix_start.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/6_fix_start.spef $out/6_fix_start_$corner.spef $factor
    read_spef -corner $corner $out/6_fix_start_$corner.spef
}

# Register clock pins over the limit at the slow corner
# Sign-off holds clock pin slew to 150 ps at the typical corner, which the flow
# does not load. clock_pin_slew_limit is the slow corner's equivalent. Each
# pin over it gets its own buffer beside it, when the pin's hold slack at the
# fast corner leaves room for the buffer's delay.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set pins {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $clock_pin_slew_limit} {
        lappend pins [list [get_full_name $pin] $slew]
    }
}
puts "clock fix: [llength $pins] register clock pins over $clock_pin_slew_limit ns at slow"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Where the level repairs hold below, every pin over the limit is buffered and
# the repair takes up the hold that the buffers cost.
set hold_after [info exists fix_hold_margin]
set fixed 0
foreach entry $pins {
    lassign $entry name slew
    set flop [get_cells [join [lrange [split $name /] 0 end-1] /]]
    set hold [get_property [lindex [find_timing_paths -to $flop -path_delay min -scenes fast -sort_by_slack] 0] slack]
    if {!$hold_after && $hold ne "" && $hold < $clock_fix_hold_room} {
        puts [format "clock fix: %s at %.3f ns left, hold slack %.3f ns at fast" $name $slew $hold]
        continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $clock_fix_buffer -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_fix_$fixed -net_name clock_fix_$fixed
    puts [format "clock fix: %s at %.3f ns, hold slack %.3f ns at fast, buffered" $name $slew $hold]
    incr fixed
}

# Centre the registers of a level with spread clock groups
# After the ECO's reroute the slice's registers stood 0.15 ns later against the
# word latches than its estimate (run 42), and their latest, the input stage,
# 0.57 ns after the mean of all register clock pins at slow.
set centred 0
if {[info exists spread_clock_gates]} {
    source flow/spread_clock.tcl
    source flow/spread_centre.tcl
    set gates [lmap inst [$block getInsts] {expr {[string match $spread_clock_gates [$inst getName]] ? $inst : [continue]}}]
    set centred [centre_spread_clock $gates spread_fix_balance {
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $out/6_fix_start_$corner.spef
        }
    }]
}

# Hold left over from the ECO's reroute
# A level may repair hold once more here, to fix_hold_margin, where the ECO's
# reroute left an endpoint under fix_hold_floor at either corner. The ECO then
# repairs hold to a smaller margin than the reroute's drift alone would ask.
set hold_repaired 0
if {[info exists fix_hold_margin]} {
    set hold_slack [worst_slack -min]
    puts [format "clock fix: hold %.3f ns after the ECO's reroute" $hold_slack]
    if {$hold_slack < $fix_hold_floor} {
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $out/6_fix_start_$corner.spef
        }
        set count [llength [$block getInsts]]
        repair_timing -hold -hold_margin $fix_hold_margin -setup_margin 0.15
        set hold_repaired [expr {[llength [$block getInsts]] - $count}]
        puts "clock fix: $hold_repaired hold buffers added"
    }
}

if {$fixed == 0 && $hold_repaired == 0 && $centred == 0} {
    file copy -force $out/6_eco.odb $out/6_fix.odb
    file mtime $out/6_fix.odb [clock seconds]
    exit
}

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route every signal net again, as the ECO stage does, because the detailed
# router cannot read back some of its own jogs at block pins (DRT-1010)
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_flags [expr {$allow_route_overflow ? {-allow_congestion} : {}}]
global_route -congestion_report_file $reports/6_fix_congestion.rpt {*}$route_flags
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/6_fix_drc.rpt -droute_end_iter 64 -verbose 1
# Each round of diodes lets the router move other wires, and a moved wire can
# break the ratio again: the top's reroute left 47, 4, 2 and then one net
# after three rounds (run 15), so the rounds go on until none is left, up to
# eight.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 8} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $reports/6_fix_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $reports/6_fix_antennas.rpt
puts "clock fix: $antenna_rounds antenna rounds, [check_antennas] nets over the ratio"

# Write the database ahead of extraction, then time it
write_db $out/6_fix.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_fix.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/6_fix.spef $out/6_fix_$corner.spef $factor
    read_spef -corner $corner $out/6_fix_$corner.spef
}
set worst 0
foreach entry $pins {
    set name [lindex $entry 0]
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max_rise])}]
}
puts [format "clock fix: worst slew of the pins after routing %.3f ns at slow" $worst]
report_stage 6_fix
