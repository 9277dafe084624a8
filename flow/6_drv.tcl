# Electrical ECO, second session: add the chosen buffers and resize the
# chosen cells on the routed database, and route only their nets again
# The session reads the database as the clock-fix stage wrote it, so that the
# detailed router reads back every wire that it keeps. A level with nothing
# to repair passes through. The stage fails if a violation is left.
set checkpoint $::env(OUT)/6_fix.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/drv_limits.tcl

source $out/6_drv_edits.tcl
if {![llength $drv_edits] && ![llength $drv_resizes]} {
    puts "drv: nothing to repair, database kept"
    file copy -force $out/6_fix.odb $out/6_drv.odb
    file mtime $out/6_drv.odb [clock seconds]
    exit
}

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_flags [expr {$allow_route_overflow ? {-allow_congestion} : {}}]
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# Resize the chosen cells
set locations {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
set resized {}
foreach {name master_name} $drv_resizes {
    dict set resized $name 1
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 77 "drv: $name or $master_name is not in the database"
    }
    if {![$inst swapMaster $master]} {
        utl::error FLW 76 "drv: $name cannot take $master_name"
    }
}

# Add each buffer in front of its loads
set buffers 0
foreach edit $drv_edits {
    lassign $edit cell x y load_names
    set loads {}
    foreach name $load_names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 62 "drv: no timing pin for $name"
        }
        lappend loads $pin
    }
    set count_before [llength [$block getInsts]]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name drv_$buffers -net_name drv_$buffers
    if {[llength [$block getInsts]] != $count_before + 1} {
        utl::error FLW 64 "drv: no buffer inserted for [llength $loads] loads, such as [lindex $load_names 0]"
    }
    incr buffers
}

# New clock buffers' output nets are clock nets
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        set in_net [[$inst findITerm A] getNet]
        if {$in_net ne "NULL" && [$in_net getSigType] eq "CLOCK"} {
            [[$inst findITerm X] getNet] setSigType CLOCK
        }
    }
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Route again the nets of the new buffers, which include the nets that they
# split, and of the resized cells and any cell that the legalizer moved
set nets {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [dict exists $resized [$inst getName]]
            || [$inst getLocation] ne [dict get $locations [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "drv: $buffers buffers added, [dict size $resized] cells resized, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_drv_congestion.rpt {*}$route_flags

set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/6_drv_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 8} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $reports/6_drv_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $reports/6_drv_antennas.rpt
puts "drv: $antenna_rounds antenna rounds, [check_antennas] nets over the ratio"

# Every signal net with two pins or more has its wire again
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    utl::error FLW 66 "drv: [llength $unrouted] nets left without wires, such as [lrange $unrouted 0 4]"
}

# Write the database ahead of extraction, then time it
write_db $out/6_drv.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_drv.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/6_drv.spef $out/6_drv_$corner.spef $factor
    read_spef -corner $corner $out/6_drv_$corner.spef
}
report_stage 6_drv
set left [violators]
puts "drv: [llength $left] pins over a limit after routing"
if {[llength $left]} {
    file delete $out/6_drv.odb
    utl::error FLW 65 "drv: pins still over a limit: [join $left {, }]"
}
