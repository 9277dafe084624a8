# Clock tree and timing repair
set checkpoint $::env(OUT)/4_place.odb
source flow/load.tcl

# Buffer the held test enables
# The constraints hold these pins by case analysis, so neither buffer_ports nor
# repair_design touched their nets, which reach every scan flop and clock gate.
# The case analysis is lifted for this repair and comes back with the constraints.
foreach name $held_test_ports {
    unset_case_analysis $name
    lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[[$block findBTerm $name] getNet] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${name}_buffer -net_name ${name}_buffered
}
estimate_parasitics -placement
repair_design
read_constraints
detailed_placement

# Take the clock pins of early macros off the tree
# The tree builder balances every sink to the registers and ignores
# set_clock_latency on pins, so these pins are hung on an earlier point of the
# finished tree instead.
set early_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $early_macros} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_register_clock]} {
            lappend early_pins $iterm
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $early_pins] macro clock pins held out of the tree"

# Take a level's spread clock groups off the tree
# A level's settings may name clock gates whose sinks lie spread over a wide
# area. The tree builder gives each such gated net an H-tree over its whole
# spread, so the gates and their sinks are held out here. Once the tree is
# built, each gate is hung on it ahead of the registers by the delay of its
# group, and its sinks take a plain buffer tree.
set spread_groups {}
if {[info exists spread_clock_gates]} {
    foreach inst [$block getInsts] {
        if {![string match $spread_clock_gates [$inst getName]]} {
            continue
        }
        set gated_net [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        foreach iterm $sinks {
            $iterm disconnect
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {[llength [$clock_net getBTerms]] != 1} {
            utl::error FLW 74 "spread clock gate [$inst getName] is not on a clock port's net"
        }
        set spread_clock_port [lindex [$clock_net getBTerms] 0]
        [$inst findITerm CLK] disconnect
        lappend spread_groups [list $inst $gated_net $sinks]
    }
    puts "clock tree: [llength $spread_groups] spread clock gates held out of the tree"
}

# Take hardened blocks' clock pins off the tree
# A level may hold its blocks out of the tree builder, which balances the
# registers to a block's longest internal clock path from its timing view.
# With the latch slice's 4.28 ns (run 42) that took the top's core registers
# to 5.7 to 7.5 ns at slow. The blocks take a trunk of their own from the
# clock port instead, and the registers' tree a delay chain at its root.
set held_block_pins {}
if {[info exists hold_blocks_out_of_tree] && $hold_blocks_out_of_tree} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $hardened_blocks} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_register_clock]} {
                set clock_net [$iterm getNet]
                if {[llength [$clock_net getBTerms]] != 1} {
                    utl::error FLW 80 "block clock pin [$iterm getName] is not on a clock port's net"
                }
                lappend held_block_pins [list $iterm [lindex [$clock_net getBTerms] 0]]
                $iterm disconnect
            }
        }
    }
    puts "clock tree: [llength $held_block_pins] block clock pins held out of the tree"
}

# Build the tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at
# most 8 sinks within the level's diameter, and the trunk from the west pin is
# buffered every 200 um.
# Trunk and leaf buffers come from the level's settings, where they are set.
set buffer_options {}
if {[dict get $clock_buffers trunk] ne ""} {
    lappend buffer_options -tree_buf [dict get $clock_buffers trunk]
}
if {[dict get $clock_buffers leaf] ne ""} {
    lappend buffer_options -sink_clustering_buffer [dict get $clock_buffers leaf]
}
clock_tree_synthesis -root_buf [dict get $clock_buffers root] -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    {*}$buffer_options -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers 200 -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free tree: the root net and every net behind tree buffers alone, never behind a clock gate
set free_drivers {}
set pending {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] > 0} {
        lappend pending $net
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend free_drivers $output
                lappend pending [$output getNet]
            }
        }
    }
}

# Hang each early macro on a tree buffer near it that leads the registers around it by the planned margin
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set register_arrival {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        dict set register_arrival [get_full_name $pin] [dict get $corners slow]
    }
}
set index 0
foreach iterm $early_pins {
    set inst [$iterm getInst]
    set cell [get_cells [$inst getName]]
    set neighbours [concat \
        [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells -flat] \
        [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells -flat]]
    set arrivals {}
    foreach register $neighbours {
        foreach clock_pin [get_pins -quiet -of_objects $register] {
            if {[dict exists $register_arrival [get_full_name $clock_pin]]} {
                lappend arrivals [dict get $register_arrival [get_full_name $clock_pin]]
            }
        }
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_clock_lead * 1e-9}]

    # Nearest in arrival among the tree buffers within reach, with a
    # sg13g2_buf_8 beside the pin taking about 0.12 ns at the slow corner
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach reach {150 300 600 1200} {
        foreach driver $free_drivers {
            lassign [$driver getAvgXY] found x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > $reach || [llength [[$driver getNet] getITerms]] >= 8} {
                continue
            }
            set pin [get_pins [$driver getName]]
            set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] \
                [lindex [dict keys $latencies] 0] slow]
            set miss [expr {abs($arrival + 0.12e-9 - $target)}]
            if {![llength $best] || $miss < [lindex $best 0]} {
                set best [list $miss $driver $arrival]
            }
        }
        if {[llength $best] && [lindex $best 0] < 0.15e-9} {
            break
        }
    }
    lassign $best miss driver arrival

    # Macro clock buffer beside the pin
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$driver getNet]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s hung behind %s, registers around it at %.3f ns, target %.3f ns" \
        [$inst getName] [[$driver getInst] getName] [expr {$target * 1e9 + $macro_clock_lead}] [expr {$target * 1e9}]]
    incr index
}

# Hang each spread clock group
# Each gate's sinks are split in halves across the longer side until a part
# holds at most 8, each part takes a sg13g2_buf_4 at its centre, and the
# buffers are split the same way under sg13g2_buf_8 until one is left, which
# stands at the gate. The gates themselves take a tree of their own from the
# clock port, split the same way under sg13g2_buf_8 and reached by repeaters,
# so that no tree buffer of the registers carries their load. The side whose
# sinks arrive earlier at the slow corner then takes a chain of sg13g2_buf_8 at
# its root, so that the gated sinks and the other registers share one mean.
proc split_parts {items} {
    if {[llength $items] <= 8} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_parts [lrange $sorted 0 [expr {$half - 1}]]] [split_parts [lrange $sorted $half end]]]
}

# Tree of one buffer master per level over items {x y load_iterm}; each buffer
# is named PREFIX_LEVEL_PART and its net PREFIX_net_LEVEL_PART, so that no
# net shares a name with a cell. Returns the top buffer's input and the count.
proc build_plain_tree {items prefix leaf_master trunk_master} {
    set count 0
    set level 0
    while {[llength $items] > 1 || $level == 0} {
        set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
        set next {}
        set part_index 0
        foreach part [split_parts $items] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $part {lindex $item 0}]] / double([llength $part]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / double([llength $part]))}]
            set buffer [odb::dbInst_create $::block $master ${prefix}_${level}_$part_index]
            set net [odb::dbNet_create $::block ${prefix}_net_${level}_$part_index]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            foreach item $part {
                [lindex $item 2] connect $net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr part_index
            incr count
        }
        set items $next
        incr level
    }
    return [list [lindex $items 0 2] $count]
}

# Mean clock arrival at the slow and fast corners of the register clock pins,
# split by whether the instance matches the spread groups' sinks
proc spread_means {sink_names} {
    set times {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set side [expr {[dict exists $sink_names [[sta::sta_to_db_inst [$pin instance]] getName]] ? "gated" : "registers"}]
            dict for {corner time} $corners {
                dict lappend times $side,$corner $time
            }
        }
    }
    return [dict map {key values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}}]
}

if {[llength $spread_groups]} {
    set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
    set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
    set added 0
    set index 0
    set gate_items {}
    set sink_names {}
    foreach group $spread_groups {
        lassign $group gate gated_net sinks
        lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y

        # Plain tree under the gate
        set items {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend items [list $x $y $iterm]
            dict set sink_names [[$iterm getInst] getName] 1
        }
        lassign [build_plain_tree $items spread_clock_$index $leaf_master $trunk_master] top count
        $top connect $gated_net
        [$top getInst] setLocation $gate_x $gate_y
        incr added $count
        lappend gate_items [list $gate_x $gate_y [$gate findITerm CLK]]
        incr index
    }

    # Tree of the gates, and repeaters every 250 um from the clock port to its top
    lassign [build_plain_tree $gate_items spread_gate $trunk_master $trunk_master] gate_top count
    incr added $count
    set port_net [$spread_clock_port getNet]
    set root_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [$spread_clock_port getFirstPinLocation] found port_x port_y
    lassign [$gate_top getAvgXY] found top_x top_y
    set repeaters [expr {max(1, int(ceil((abs($top_x - $port_x) + abs($top_y - $port_y)) / (250.0 * $dbu))))}]
    set net $port_net
    for {set step 0} {$step < $repeaters} {incr step} {
        set buffer [odb::dbInst_create $block $trunk_master spread_gate_repeater_$step]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block spread_gate_repeater_net_$step]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {round($port_x + ($top_x - $port_x) * $step / double($repeaters))}] \
            [expr {round($port_y + ($top_y - $port_y) * $step / double($repeaters))}]
        $buffer setPlacementStatus PLACED
        if {$step == 0} {
            set gate_root [$buffer findITerm A]
        }
        incr added
    }
    $gate_top connect $net
    incr added $repeaters
    detailed_placement
    estimate_parasitics -placement

    # Balance the two sides' means at the slow corner, with about 0.11 ns a
    # sg13g2_buf_8 and a second pass on the measured step
    set means [spread_means $sink_names]
    puts [format "clock tree: gated sinks' mean %.3f ns, registers' mean %.3f ns at slow before balancing" \
        [dict get $means gated,slow] [dict get $means registers,slow]]
    set step_ns 0.11
    set delays 0
    foreach pass {1 2} {
        set gap [expr {[dict get $means registers,slow] - [dict get $means gated,slow]}]
        set count [expr {int(round(abs($gap) / $step_ns))}]
        if {$count == 0} {
            break
        }
        set loads [expr {$gap > 0 ? [list $gate_root] : $root_loads}]
        set pins [lmap iterm $loads {get_pins [$iterm getName]}]
        for {set stage 0} {$stage < $count} {incr stage} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
                -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]] \
                -buffer_name spread_balance_${pass}_$stage -net_name spread_balance_net_${pass}_$stage
            foreach iterm $loads {
                [$iterm getNet] setSigType CLOCK
            }
            incr delays
        }
        detailed_placement
        estimate_parasitics -placement
        set before $gap
        set means [spread_means $sink_names]
        set after [expr {[dict get $means registers,slow] - [dict get $means gated,slow]}]
        puts [format "clock tree: pass %d, %d sg13g2_buf_8 ahead of the %s, gap %.3f ns to %.3f ns" $pass $count \
            [expr {$gap > 0 ? "gates" : "registers"}] $before $after]
        if {abs($before - $after) > 0.01} {
            set step_ns [expr {abs($before - $after) / $count}]
        }
    }
    incr added $delays
    puts [format "clock tree: %d spread clock gates on a tree of their own, %d buffers added; mean at slow %.3f ns gated, %.3f ns registers; at fast %.3f ns gated, %.3f ns registers" \
        [llength $spread_groups] $added [dict get $means gated,slow] [dict get $means registers,slow] \
        [dict get $means gated,fast] [dict get $means registers,fast]]
}

# Hang each hardened block as late as its own latency asks
# The tree builder balances the registers to a hardened block's longest
# internal clock path from its timing view, and overshoots. On run 17's probe
# of the top the core registers' mean latency stood 3.15 ns after the slices'
# clock pins at the slow corner, against the slices' longest internal path of
# 2.74 ns, and a port path into a slice missed by the difference. Each block's
# clock pin gets a chain of buffers beside it that takes up the difference.
set block_pins {}
if {[llength $hardened_blocks]} {
    set block_latency 0.0
    foreach lib $::env(MACRO_LIB_SLOW) {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
            set block_latency [expr {max($block_latency, $value)}]
        }
    }
    if {![llength $held_block_pins]} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $hardened_blocks} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_register_clock]} {
                        lappend block_pins $iterm
                    }
                }
            }
        }
    }

    # Mean clock arrival of the registers outside the blocks at slow, by clock
    proc register_means {} {
        set means {}
        dict for {clock pins} [::clock_arrival::latencies $::hardened_blocks] {
            set values {}
            dict for {pin corners} $pins {
                lappend values [sta::time_sta_ui [dict get $corners slow]]
            }
            dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        return $means
    }

    # Trunk of sg13g2_buf_8 repeaters, every 250 um, from the clock port to
    # each held-out pin
    set root_loads {}
    set index 0
    foreach entry $held_block_pins {
        lassign $entry iterm port
        set port_net [$port getNet]
        if {![dict exists $root_loads [$port getName]]} {
            dict set root_loads [$port getName] \
                [lmap load [$port_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        }
        lassign [$port getFirstPinLocation] found port_x port_y
        lassign [$iterm getAvgXY] found pin_x pin_y
        set repeaters [expr {max(1, int(ceil((abs($pin_x - $port_x) + abs($pin_y - $port_y)) / (250.0 * $dbu))))}]
        set net $port_net
        for {set step 0} {$step < $repeaters} {incr step} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] block_trunk_${index}_$step]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block block_trunk_net_${index}_$step]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            $buffer setLocation [expr {round($port_x + ($pin_x - $port_x) * $step / double($repeaters))}] \
                [expr {round($port_y + ($pin_y - $port_y) * $step / double($repeaters))}]
            $buffer setPlacementStatus PLACED
        }
        $iterm connect $net
        lappend block_pins $iterm
        puts "clock tree: [$iterm getName] on a trunk of $repeaters repeaters from [$port getName]"
        incr index
    }

    # Delay the registers' tree at its root, so that from each block's pin
    # the block's longest internal path ends no later than the registers'
    # mean, with about 0.11 ns a sg13g2_buf_8 and a second pass on the
    # measured step
    if {[llength $held_block_pins]} {
        detailed_placement
        estimate_parasitics -placement
        set step_ns 0.11
        foreach pass {1 2} {
            set means [register_means]
            dict for {port_name loads} $root_loads {
                set port [$block findBTerm $port_name]
                set clock ""
                set need -1.0
                foreach entry $held_block_pins {
                    lassign $entry iterm pin_port
                    if {[$pin_port getName] ne $port_name} {
                        continue
                    }
                    set pin [get_pins [$iterm getName]]
                    set clock [get_name [lindex [get_property $pin clocks] 0]]
                    set need [expr {max($need, [get_property $pin arrival_max_rise] + $block_latency
                        + $block_clock_driver_delay + $block_root_margin - [dict get $means $clock])}]
                }
                set count [expr {int(ceil($need / $step_ns))}]
                if {$count <= 0} {
                    continue
                }
                lassign [$port getFirstPinLocation] found port_x port_y
                set pins [lmap load $loads {get_pins [$load getName]}]
                set mean_before [dict get $means $clock]
                for {set stage 0} {$stage < $count} {incr stage} {
                    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
                        -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]] \
                        -buffer_name block_root_delay_${pass}_$stage -net_name block_root_delay_net_${pass}_$stage
                    foreach load $loads {
                        [$load getNet] setSigType CLOCK
                    }
                }
                detailed_placement
                estimate_parasitics -placement
                set mean_after [dict get [register_means] $clock]
                puts [format "clock tree: pass %d, %d sg13g2_buf_8 at the root of %s, registers' mean %.3f to %.3f ns, %.3f ns short before" \
                    $pass $count $port_name $mean_before $mean_after $need]
                set step_ns [expr {max(0.05, ($mean_after - $mean_before) / $count)}]
            }
        }
    }
    set mean_arrival [register_means]

    # Chain of sg13g2_buf_8 beside the pin, about 0.11 ns each at the slow corner,
    # ahead of the pin's own driver
    set chain_step 0.11
    set index 0
    foreach iterm $block_pins {
        set pin [get_pins [$iterm getName]]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set gap [expr {[dict get $mean_arrival $clock] - [get_property $pin arrival_max_rise]}]
        set count [expr {max(0, int(round(($gap - $block_latency - $block_clock_driver_delay) / $chain_step)))}]
        lassign [$iterm getAvgXY] found x y
        for {set stage 0} {$stage < $count} {incr stage} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$iterm getName]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name block_clock_delay_${index}_$stage -net_name block_clock_delay_${index}_$stage
            [$iterm getNet] setSigType CLOCK
        }

        # Drive the pin from a buffer of its own beside it
        # The block's timing view takes an ideal clock edge at this pin. Run 23's
        # tree hung two slices' pins on one sg13g2_buf_4 leaf 330 um away, 0.88 ns
        # of slew at slow, and the slice's internal tree then took 0.26 ns more in
        # flat timing than its view showed.
        insert_buffer -buffer_cell $block_clock_driver -load_pins [get_pins [$iterm getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name block_clock_driver_$index -net_name block_clock_driver_$index
        [$iterm getNet] setSigType CLOCK
        puts [format "clock tree: %s %.3f ns before the registers' mean against %.3f ns, %d delay buffers and a %s added" \
            [$iterm getName] $gap $block_latency $count $block_clock_driver]
        incr index
    }
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Report the clock slew at each hardened block's pin
foreach iterm $block_pins {
    set pin [get_pins [$iterm getName]]
    puts [format "clock tree: %s rising slew %.3f ns max, %.3f ns min" [$iterm getName] \
        [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]]
}

# Port budgets from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree 5_1_tree
report_stage 5_1_tree

# Repair setup, then hold at both corners
# A level may set cts_setup_margin for the slack that the estimates miss.
set setup_margin [expr {[info exists cts_setup_margin] ? $cts_setup_margin : 0}]
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

# Every new cell reaches the supply pins
global_connect

estimate_parasitics -placement
report_clock_tree 5_cts
report_stage 5_cts
write_db $out/5_cts.odb
