# Setup ECO, second session: resize the chosen cells on the routed database
# and route only their nets again
set checkpoint $::env(OUT)/6_drv.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

source $out/6_setup_edits.tcl
if {![llength $setup_edits] && ![llength $setup_hold_edits]} {
    puts "setup eco: nothing to resize, database kept"
    file copy -force $out/6_drv.odb $out/6_setup.odb
    file mtime $out/6_setup.odb [clock seconds]
    exit
}

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_flags [expr {$allow_route_overflow ? {-allow_congestion} : {}}]
global_route -start_incremental

# Resize, and legalize only the resized cells
set locations {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
set resized {}
foreach {name master_name} $setup_edits {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 54 "setup eco: $name or $master_name is not in the database"
    }
    if {![$inst swapMaster $master]} {
        utl::error FLW 55 "setup eco: $name cannot take $master_name"
    }
    lappend resized $inst
}
# Hold delay cells in front of their endpoints
set index 0
foreach edit $setup_hold_edits {
    lassign $edit cell x y load_names
    set loads [lmap name $load_names {sta::find_pin $name}]
    if {"" in $loads || "NULL" in $loads} {
        utl::error FLW 81 "setup eco: no timing pin among $load_names"
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name setup_hold_$index -net_name setup_hold_$index
    incr index
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && $inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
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

# The nets of the resized and new cells are routed again, and the nets of any
# cell that the legalizer moved, which can only be one of those
set nets {}
foreach inst [$block getInsts] {
    if {![dict exists $locations [$inst getName]] || $inst in $resized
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
puts "setup eco: [llength $resized] cells resized, $index hold delay cells added, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_setup_congestion.rpt {*}$route_flags

set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/6_setup_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 8} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $reports/6_setup_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $reports/6_setup_antennas.rpt
puts "setup eco: $antenna_rounds antenna rounds, [check_antennas] nets over the ratio"

# Write the database ahead of extraction, then time it
write_db $out/6_setup.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_setup.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/6_setup.spef $out/6_setup_$corner.spef $factor
    read_spef -corner $corner $out/6_setup_$corner.spef
}
report_stage 6_setup
