# Grid ECO: move the cells that overload a rail's via stack, and route only
# their nets again
# The moves come from flow/$design/grid_moves.tcl, which flow/grid_moves.py
# writes from a grid analysis of the final database. Each names the cell's
# place in the clock-fix database, so the stage stops if that database has
# changed since. A level without a moves file passes through.
set checkpoint $::env(OUT)/6_fix.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

set moves_file flow/$design/grid_moves.tcl
if {![file exists $moves_file]} {
    puts "grid eco: no moves for $design, database kept"
    file copy -force $out/6_fix.odb $out/6_grid.odb
    file mtime $out/6_grid.odb [clock seconds]
    exit
}
source $moves_file

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_flags [expr {$allow_route_overflow ? {-allow_congestion} : {}}]
global_route -start_incremental

# Move each cell from the place that the analysis read
set moved {}
foreach move $grid_moves {
    lassign $move name master_name from_x from_y to_x to_y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        utl::error FLW 70 "grid eco: no $master_name named $name in the database"
    }
    lassign [$inst getLocation] x y
    if {$x != round($from_x * $dbu) || $y != round($from_y * $dbu)} {
        utl::error FLW 71 "grid eco: $name is at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]),\
            not at ($from_x, $from_y) where the moves were written"
    }
    $inst setLocation [expr {round($to_x * $dbu)}] [expr {round($to_y * $dbu)}]
    lappend moved $inst
}

# Legalize only the moved cells
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach move $grid_moves inst $moved {
    lassign [$inst getLocation] x y
    set to_x [lindex $move 4]
    set to_y [lindex $move 5]
    if {$x != round($to_x * $dbu) || $y != round($to_y * $dbu)} {
        utl::error FLW 72 "grid eco: [$inst getName] was legalized to ([expr {$x / double($dbu)}],\
            [expr {$y / double($dbu)}]) and not kept at ($to_x, $to_y)"
    }
}

# Route the moved cells' nets again
set nets {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "grid eco: [llength $moved] cells moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_grid_congestion.rpt {*}$route_flags

set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/6_grid_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 8} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $reports/6_grid_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $reports/6_grid_antennas.rpt
puts "grid eco: $antenna_rounds antenna rounds, [check_antennas] nets over the ratio"

# Every signal net with two pins or more has its wire again
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    utl::error FLW 73 "grid eco: [llength $unrouted] nets left without wires, such as [lrange $unrouted 0 4]"
}

# Write the database ahead of extraction, then time it
write_db $out/6_grid.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_grid.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/6_grid.spef $out/6_grid_$corner.spef $factor
    read_spef -corner $corner $out/6_grid_$corner.spef
}
report_stage 6_grid
