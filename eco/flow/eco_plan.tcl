# Functional ECO, planning session on the start database
# The session makes the whole change in memory: the new cones, the new scan
# flops, the placement of the new cells and their repair. It then writes the
# change as a list of database edits (eco_edits.tcl), which the apply session
# replays on the start database inside the router's incremental mode, and the
# frozen goals that follow from it. The repair runs here, because the resizer
# stopped with GRT-0703 when it ran on placement estimates inside the
# router's incremental mode (run 13), and no database is written after this
# session's extraction, which breaks Metal2 to Metal4 minimum area.
set checkpoint $::env(ECO_START)
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/dcmp_top/eco_settings.tcl
source flow/eco_fill.tcl
package require json

set handle [open $::env(ECO_CONES)]
set cones [json::json2dict [read $handle]]
close $handle

# Start timing, on the start database's own extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco_start.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/eco_start.spef $out/eco_start_$corner.spef $factor
    read_spef -corner $corner $out/eco_start_$corner.spef
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco plan: start database setup %.3f ns, hold %.3f ns (flow constraints, slow and fast)" $setup_before $hold_before]

# Names of the new netlist as the database holds them, brackets escaped
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Start netlist: every pin's net, every cell's place
proc snapshot {} {
    set pins {}
    set places {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        dict set places $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set pins "$name/[[$iterm getMTerm] getName]" [$net getName]
            }
        }
    }
    return [list $pins $places]
}
lassign [snapshot] start_pins start_places
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
puts "eco plan: start database has [dict size $start_places] cells and [dict size $start_nets] nets"

# Cells that only compute: combinational standard cells off the clock network
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    foreach pattern {sg13g2_*df* sg13g2_*lgcp* sg13g2_dl?p* sg13g2_antenna* sg13g2_fill* sg13g2_decap*} {
        if {[string match $pattern [$master getName]]} {
            return 0
        }
    }
    return 1
}

# Remove a net's driver, and on up its fan-in, once it drives nothing
set removed_cells {}
set removed_spans {}
proc remove_dead {net} {
    set pending [list [$net getName]]
    while {[llength $pending]} {
        set net [$::block findNet [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        if {$driver ne "" && [logic_cell $driver]} {
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL"} {
                    lappend pending [$input getName]
                }
            }
            set box [$driver getBBox]
            lappend ::removed_cells [$driver getName]
            lappend ::removed_spans [list [$box yMin] [$box xMin] [$box xMax]]
            odb::dbInst_destroy $driver
            set driver ""
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
        }
    }
}

# Nets that carry the same signal through plain buffers
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && [$output getSigType] ne "CLOCK" && $output ni $found} {
                    lappend found $output
                }
            }
        }
    }
    return $found
}

# Driver place of a net, or its port's
proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        return [list $x $y]
    }
    return {}
}

# Changed inputs lose their old fan-in
set endpoints [dict get $cones endpoints]
set target_x 0
set target_y 0
set target_count 0
dict for {point net_name} $endpoints {
    lassign [split $point /] inst_name pin
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
        continue
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "nothing" : [$old getName]}]
    $iterm disconnect
    if {$old ne "NULL"} {
        remove_dead $old
    }
    lassign [$inst getLocation] x y
    set target_x [expr {$target_x + $x}]
    set target_y [expr {$target_y + $y}]
    incr target_count
    puts "eco plan: $point disconnected from $old_name"
}
if {!$target_count} {
    utl::error FLW 60 "eco plan: no changed input of the start database"
}
set target [list [expr {$target_x / $target_count}] [expr {$target_y / $target_count}]]
puts "eco plan: [llength $removed_cells] cells drive nothing once the old fan-in is cut: [join $removed_cells { }]"

# New flops, as scan flops
set new_flops {}
foreach flop [dict get $cones new_flops] {
    set name [dict get $flop name]
    set master_name [regsub {^sg13g2_df} [dict get $flop master] sg13g2_sdf]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [find_inst $name] ne "NULL"} {
        utl::error FLW 61 "eco plan: flop $name cannot be added as $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_flops $inst
    puts "eco plan: flop $name added as $master_name"
}

# Nets of the new cones: their sources are the start database's nets, taken on
# the buffered copy nearest the changed inputs
proc nearest {nets place} {
    set best ""
    foreach net $nets {
        set at [net_place $net]
        if {![llength $at]} {
            continue
        }
        set distance [expr {abs([lindex $at 0] - [lindex $place 0]) + abs([lindex $at 1] - [lindex $place 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}
set net_map {}
set taps {}
dict for {net_name source} [dict get $cones sources] {
    if {$source in {clk_core clk_link clk_reg}} {
        continue
    }
    if {[regexp {^(.+)/(\w+(\[\d+\])?)$} $source -> inst_name pin]} {
        set inst [find_inst $inst_name]
        if {$inst eq "NULL"} {
            utl::error FLW 62 "eco plan: source $source is not in the start database"
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [odb::dbNet_create $block "eco_[regsub -all {[/\[\]]} $inst_name/$pin _]"]
        }
        set net [$iterm getNet]
    } elseif {[$block findBTerm $source] ne "NULL"} {
        set iterm ""
        set net [[$block findBTerm $source] getNet]
    } else {
        utl::error FLW 63 "eco plan: source $source of $net_name is neither a pin nor a port"
    }
    if {$iterm ne "" && [lsearch -exact $new_flops [$iterm getInst]] >= 0} {
        dict set net_map $net_name $net
        continue
    }
    set chosen [nearest [buffered_nets $net] $target]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $eco_tap_buffer] "eco_tap_[dict size $net_map]"]
    [$tap findITerm A] connect $chosen
    set tap_net [odb::dbNet_create $block "eco_tap_net_[dict size $net_map]"]
    [$tap findITerm X] connect $tap_net
    lappend taps $tap
    dict set net_map $net_name $tap_net
    puts "eco plan: $source taken from [$chosen getName] through [$tap getName]"
}
proc mapped_net {net_name} {
    if {![dict exists $::net_map $net_name]} {
        dict set ::net_map $net_name [odb::dbNet_create $::block "eco_[regsub -all {[\[\]]} $net_name _]"]
    }
    return [dict get $::net_map $net_name]
}

# Cells of the new cones, named after the new netlist's cells
set new_cells {}
foreach cell [dict get $cones cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master "eco_[dict get $cell name]"]
    dict for {pin net_name} [dict get $cell pins] {
        [$inst findITerm $pin] connect [mapped_net $net_name]
    }
    lappend new_cells $inst
}
foreach flop [dict get $cones new_flops] {
    set inst [find_inst [dict get $flop name]]
    dict for {pin net_name} [dict get $flop pins] {
        if {$pin ne "CLK"} {
            [$inst findITerm $pin] connect [mapped_net $net_name]
        }
    }
}
dict for {point net_name} $endpoints {
    lassign [split $point /] inst_name pin
    if {$pin eq "CLK"} {
        continue
    }
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [mapped_net $net_name]
    }
}
puts "eco plan: [llength $new_cells] cells and [llength $new_flops] flops added from the new netlist"

# Place the new cells at the mean of what they connect to
set new_cells [concat $taps $new_cells]
set movable [concat $new_cells $new_flops]
set place {}
foreach inst $movable {
    dict set place [$inst getName] $target
}
proc pin_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $::place [$other_inst getName]]} {
                lappend places [dict get $::place [$other_inst getName]]
            } else {
                lassign [$other getAvgXY] found x y
                lappend places [list $x $y]
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            lappend places [list $x $y]
        }
    }
    return $places
}
proc spread {movable rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $movable {
            set places [pin_places $inst]
            if {[llength $places]} {
                set x [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}]
                set y [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]
                dict set ::place [$inst getName] [list $x $y]
            }
        }
    }
}
spread $movable 40

# Scan chain of the core clock, in order from its scan input
# Hold buffers may stand between a flop's Q and the next one's scan input.
proc chain_order {chain} {
    set order {}
    set net [[$::block findBTerm "test_scan_in\[$chain\]"] getNet]
    while {1} {
        set next ""
        set pending [list $net]
        while {[llength $pending] && $next eq ""} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [list $inst $current]
                    break
                }
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    lappend pending [[$inst findITerm X] getNet]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        lappend order $next
        set net [[[lindex $next 0] findITerm Q] getNet]
    }
    return $order
}

# Clock source of a leaf: the port or clock gate above its buffers
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Each new flop joins chain 2 between two neighbours on one clock leaf with
# room for a sink, nearest its place
set chain $eco_scan_chain
set chain_neighbours {}
foreach flop $new_flops {
    set order [chain_order $chain]
    lassign [dict get $place [$flop getName]] want_x want_y
    set best ""
    for {set index 0} {$index + 1 < [llength $order]} {incr index} {
        lassign [lindex $order $index] first
        lassign [lindex $order [expr {$index + 1}]] second second_input
        set leaf [[$first findITerm CLK] getNet]
        if {$leaf ne [[$second findITerm CLK] getNet] || [clock_root $leaf] ne $eco_flop_clock} {
            continue
        }
        set sinks 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr sinks
            }
        }
        if {$sinks >= $eco_leaf_sinks} {
            continue
        }
        set x [expr {$sum_x / $sinks}]
        set y [expr {$sum_y / $sinks}]
        set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf $second $second_input $x $y]
        }
    }
    if {$best eq ""} {
        utl::error FLW 64 "eco plan: chain $chain has no pair of neighbours on a leaf with room for [$flop getName]"
    }
    lassign $best distance leaf second second_input x y
    set position [lsearch -index 0 $order $second]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SCD] connect $second_input
    set scan_enable [nearest [buffered_nets [[$block findBTerm test_scan_en] getNet]] [list $x $y]]
    [$flop findITerm SCE] connect $scan_enable
    [$second findITerm SCD] disconnect
    [$second findITerm SCD] connect [[$flop findITerm Q] getNet]
    dict set place [$flop getName] [list $x $y]
    lappend chain_neighbours "[$second getName]/SCD"
    puts [format "eco plan: [$flop getName] on leaf %s, chain %d between %s and [$second getName] at position %d of %d, %.1f um from its logic" \
        [$leaf getName] $chain [[lindex [lindex $order [expr {$position - 1}]] 0] getName] [expr {$position + 1}] \
        [expr {[llength $order] + 1}] [expr {$distance / double($dbu)}]]
}
spread $new_cells 40

# Legalize the new cells alone, in the room of the fill cells
proc legalize {movable} {
    set fills [eco_take_fill]
    set locked {}
    foreach inst [$::block getInsts] {
        if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $movable {
        if {[$inst getPlacementStatus] eq "NONE"} {
            lassign [dict get $::place [$inst getName]] x y
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $fills
}
set fills [legalize $movable]
global_connect

# Repair what was added, on the start database's wires elsewhere
# Every start cell and net is kept from the repair, and the held test pins
# are free, as in the ECO stage. The start cells that read a new net are left
# free, because the resizer cannot buffer a net in front of a kept load
# (RSZ-3006), and they must keep their size. The new cones read the start nets through tap
# buffers of their own, so that the repair finds only new nets to buffer: on
# a start net it stopped with RSZ-3006, since the net's other loads are kept.
proc changed_nets {} {
    lassign [snapshot] pins places
    set nets {}
    dict for {pin net} $pins {
        if {![dict exists $::start_pins $pin] || [dict get $::start_pins $pin] ne $net} {
            dict set nets $net 1
        }
    }
    dict for {pin net} $::start_pins {
        if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}
set changed [changed_nets]
set changed_set {}
foreach name $changed {
    dict set changed_set $name 1
}
set kept_masters {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        continue
    }
    set reads_new 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $start_nets [[$iterm getNet] getName]]} {
            set reads_new 1
        }
    }
    if {$reads_new} {
        dict set kept_masters [$inst getName] [[$inst getMaster] getName]
    } else {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
exec python3 flow/eco_spef.py $out/eco_start.spef $out/eco_start_kept.spef {*}$changed
estimate_parasitics -placement
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/eco_start_kept.spef $out/eco_start_kept_$corner.spef $factor
    read_spef -corner $corner $out/eco_start_kept_$corner.spef
}
foreach name $held_test_ports {
    unset_case_analysis [get_ports $name]
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.15
read_constraints
set watched $chain_neighbours
foreach point [dict keys $endpoints] {
    lassign [split $point /] inst_name pin
    lappend watched "[[find_inst $inst_name] getName]/$pin"
}
foreach flop $new_flops {
    lappend watched "[$flop getName]/SCD"
}
foreach pin $watched {
    foreach side {max min} {
        if {[catch {set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side -sort_by_slack] 0]}]} {
            puts "eco plan: $pin not found for timing"
            continue
        }
        if {$path ne ""} {
            puts [format "eco plan: %s %s slack %.3f ns after the repair" $pin [dict get {max setup min hold} $side] [get_property $path slack]]
        }
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
dict for {name master} $kept_masters {
    if {[[[find_inst $name] getMaster] getName] ne $master} {
        utl::error FLW 65 "eco plan: the repair resized the start cell $name"
    }
}

# Legalize the repair's cells, then give the fill cells back where they still fit
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        lappend added $inst
        if {![dict exists $place [$inst getName]]} {
            dict set place [$inst getName] [$inst getLocation]
        }
    }
}
legalize $added
lassign [eco_give_fill $fills $added $removed_spans ECO_FILL_] fill_removed fill_added
puts "eco plan: [llength $fill_removed] fill cells under new cells removed, $fill_added fill cells added in the freed sites"
check_placement -verbose
global_connect

# Figures of the change
lassign [snapshot] end_pins end_places
set cells_added {}
dict for {name entry} $end_places {
    if {![dict exists $start_places $name]} {
        lappend cells_added $name
    }
}
set cells_removed {}
set cells_moved {}
dict for {name entry} $start_places {
    if {![dict exists $end_places $name]} {
        lappend cells_removed $name
    } elseif {[lrange [dict get $end_places $name] 1 3] ne [lrange $entry 1 3]} {
        lappend cells_moved $name
    }
}
set changed [changed_nets]
set nets_created {}
foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]]} {
        lappend nets_created [$net getName]
    }
}
set nets_removed {}
dict for {name -} $start_nets {
    if {[$block findNet $name] eq "NULL"} {
        lappend nets_removed $name
    }
}
set new_logic [llength [lsearch -all -inline -not -glob [lmap name $cells_added {dict get $end_places $name}] {sg13g2_fill_*}]]
puts "eco plan: [llength $cells_added] cells added ($new_logic logic and flops, the rest fill),\
    [llength $cells_removed] removed ([llength $fill_removed] of them fill), [llength $cells_moved] start cells moved"
puts "eco plan: [llength $changed] nets change, [llength $nets_created] of them new, [llength $nets_removed] start nets removed"

# Edits for the apply session, in the order they were made
set handle [open $out/eco_edits.tcl w]
puts $handle "# Functional ECO edits, written by flow/eco_plan.tcl"
puts $handle [list set eco_removed $cells_removed]
set creations {}
foreach name $cells_added {
    lassign [dict get $end_places $name] master x y orient
    lappend creations [list $name $master $x $y $orient]
}
puts $handle [list set eco_created $creations]
puts $handle [list set eco_nets_created $nets_created]
puts $handle [list set eco_nets_removed $nets_removed]
set connections {}
dict for {pin net} $end_pins {
    if {![dict exists $start_pins $pin] || [dict get $start_pins $pin] ne $net} {
        lappend connections [list $pin $net]
    }
}
set disconnections {}
dict for {pin net} $start_pins {
    if {[dict exists $end_places [lindex [split $pin /] 0]] && ![dict exists $end_pins $pin]} {
        lappend disconnections $pin
    }
}
puts $handle [list set eco_connections $connections]
puts $handle [list set eco_disconnections $disconnections]
puts $handle [list set eco_changed_nets $changed]
close $handle

# The plan as a report: changed inputs, cells added and removed, changed nets
set handle [open $reports/eco_plan.txt w]
puts $handle "Functional ECO plan of $design on [file tail $::env(ECO_START)]"
puts $handle "\nSequential inputs whose fan-in changed or that are new:"
dict for {point net_name} $endpoints {
    puts $handle "  $point"
}
puts $handle "\nCells added ([llength $cells_added]):"
foreach name $cells_added {
    puts $handle "  $name [lindex [dict get $end_places $name] 0]"
}
puts $handle "\nCells removed ([llength $cells_removed]):"
foreach name $cells_removed {
    puts $handle "  $name [lindex [dict get $start_places $name] 0]"
}
puts $handle "\nNets to route again ([llength $changed]):"
foreach name [lsort $changed] {
    puts $handle "  $name"
}
close $handle

# Frozen goals and exceptions for sign-off
set sinks {}
foreach flop $new_flops {
    lappend sinks "[$flop getName]"
}
set allowance $eco_reroute_allowance
set handle [open $out/eco_frozen.toml w]
puts $handle "# Frozen checks of the functional ECO, written by flow/eco_plan.tcl"
puts $handle "\[frozen\]"
puts $handle "start = \"$eco_frozen_start\""
puts $handle "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]"
set logic_removed [lmap name $cells_removed {expr {$name in $fill_removed ? [continue] : $name}}]
puts $handle "except = \[[join [lmap name [concat $logic_removed $sinks] {format {'%s'} $name}] {, }]\]"
puts $handle "reason = \"the ECO removes [llength $logic_removed] cells of logic that drive nothing once the old fan-in of the changed inputs is cut, and adds the new scan flops [join $sinks {, }] as sinks of the clock tree\""
# Sign-off counts cells without the fill
set logic_added [lmap name $cells_added {expr {[string match sg13g2_fill_* [lindex [dict get $end_places $name] 0]] ? [continue] : $name}}]
foreach {figure value} [list cells_added [llength $logic_added] cells_removed [llength $logic_removed] cells_moved 0 \
        nets_rerouted [expr {[llength $changed] + $allowance}]] {
    puts $handle "\n\[\[goal\]\]\nfigure = \"$figure\"\nmax = $value"
}
close $handle
puts "eco plan: goals cells_added [llength $logic_added], cells_removed [llength $logic_removed], cells_moved 0,\
    nets_rerouted [llength $changed] and $allowance for the router's neighbours"
