# Global route, antenna repair and detailed route
set checkpoint $::env(OUT)/5_cts.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Diodes at the hardened blocks' edges
# The blocks' abstracts carry no antenna areas, so the checker cannot see the
# gates behind their inputs or count their outputs as drivers. Each such net
# gets a diode beside the block pin and beside every gate that the pin drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $hardened_blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places {}
        if {[$iterm isInputSignal]} {
            lappend places [lrange [$iterm getAvgXY] 1 2]
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    lappend places [lrange [$sink getAvgXY] 1 2]
                }
            }
        }
        foreach place $places {
            set diode [odb::dbInst_create $block $diode_master block_diode_$diodes]
            [$diode findITerm A] connect $net
            $diode setLocation {*}$place
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
}
if {$diodes > 0} {
    puts "route: $diodes diodes at the hardened blocks' pins"
    detailed_placement
    global_connect
}

# Global route, with each level's layer adjustments
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_flags [expr {$allow_route_overflow ? {-allow_congestion} : {}}]
global_route -congestion_report_file $reports/6_congestion.rpt -verbose {*}$route_flags

# Timing on the routed estimate
estimate_parasitics -global_routing
report_stage 6_1_global_route

# Repair slew, capacitance and long wires on the global routes
# Placement estimates miss the detours of long nets, so small gates were left
# driving wires of 100 to 300 fF across the partition. The margins keep the
# repaired nets inside the limits once they are extracted.
# The test pins that the constraints hold by case analysis have no slew while
# held, so their case analysis is lifted for this repair: in run 9 their routed
# trees at the top failed sign-off's slew limit at 136 pins and its capacitance
# limit at 46, after only the tree stage had repaired them, on placement
# estimates.
foreach name $held_test_ports {
    unset_case_analysis [get_ports $name]
}
repair_design -slew_margin 20 -cap_margin 20
read_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_design.rpt {*}$route_flags

# Repair setup, then hold at both corners, on the global routes
estimate_parasitics -global_routing
# A level may set route_setup_margin for the slack that detailed routing loses.
set setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : 0.1}]
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_timing.rpt {*}$route_flags
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 6_2_global_route_repair

# Antenna diodes from the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# Detailed route on the signal layers set above, with the threads pinned so that reruns agree
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repeat antenna repair where the detailed routes still break the ratio
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 8} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $reports/6_antennas.rpt

write_db $out/6_route.odb
