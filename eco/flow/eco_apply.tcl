# Functional ECO, apply session on the start database
# The planned edits are replayed inside the router's incremental mode, and only
# the changed nets are routed again, as in the setup ECO stage. Each step
# prints what it changed.
set checkpoint $::env(ECO_START)
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/dcmp_top/eco_settings.tcl
source flow/eco_fill.tcl
source $out/eco_edits.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_flags [expr {$allow_route_overflow ? {-allow_congestion} : {}}]
global_route -start_incremental

# Remove the cells that drive nothing and the fill under the new cells
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 70 "eco apply: $name is not in the start database"
    }
    odb::dbInst_destroy $inst
}
puts "eco apply: [llength $eco_removed] cells removed"

# Add the new nets and cells in their planned places
foreach name $eco_nets_created {
    odb::dbNet_create $block $name
}
foreach entry $eco_created {
    lassign $entry name master x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco apply: [llength $eco_created] cells and [llength $eco_nets_created] nets added"

# Connect the pins as planned
foreach pin $eco_disconnections {
    set split [string last / $pin]
    [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]] disconnect
}
foreach entry $eco_connections {
    lassign $entry pin net_name
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        utl::error FLW 71 "eco apply: $pin or $net_name is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
foreach name $eco_nets_removed {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
            utl::error FLW 72 "eco apply: net $name is still connected"
        }
        odb::dbNet_destroy $net
    }
}
puts "eco apply: [llength $eco_connections] pins connected, [llength $eco_disconnections] left open,\
    [llength $eco_nets_removed] nets removed"
check_placement -verbose
global_connect

# Route the changed nets again
set rerouted 0
foreach name $eco_changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco apply: [llength $eco_changed_nets] nets changed, $rerouted of them unrouted to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt {*}$route_flags

set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Antenna diodes go into the room of the fill cells, with every other cell
# locked, and the fill comes back around them
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 8} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    set fills [eco_take_fill]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set diodes {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend diodes $inst
        }
    }
    lassign [eco_give_fill $fills $diodes {} ECO_ANTENNA_FILL_${antenna_rounds}_] fill_removed fill_added
    puts "eco apply: [llength $diodes] antenna diodes added: [lmap inst $diodes {$inst getName}],\
        [llength $fill_removed] fill cells under them removed, $fill_added fill cells added"
    check_placement -verbose
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $reports/eco_antennas.rpt
puts "eco apply: $antenna_rounds antenna rounds, [check_antennas] nets over the ratio"
check_placement -verbose

# Final database and views, written before extraction
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog -remove_cells $fill_cells $out/7_final.v

# Nets whose wires moved besides the changed ones
set handle [open $reports/eco_changed_nets.txt w]
puts $handle [join $eco_changed_nets "\n"]
close $handle
puts [exec python3 flow/eco_moved.py [file rootname $::env(ECO_START)].def $out/7_final.def \
    $reports/eco_changed_nets.txt $reports/eco_moved_nets.txt]
set handle [open $reports/eco_moved_nets.txt]
set moved [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $moved] > $eco_reroute_allowance} {
    utl::error FLW 73 "eco apply: the router moved [llength $moved] nets besides the changed ones, over the allowance of $eco_reroute_allowance"
}

# Timing after the ECO, on fresh extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/7_final.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/7_final.spef $out/7_final_$corner.spef $factor
    read_spef -corner $corner $out/7_final_$corner.spef
}
check_antennas -report_file $reports/7_antennas.rpt
report_clock_tree 7_final
report_stage 7_final
