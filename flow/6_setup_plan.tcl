# Setup ECO, first session: choose the cells to resize on the extracted routes
# The choice is written to 6_setup_edits.tcl, which the stage's second session
# applies to the routed database as it was written. A database written after
# extraction breaks Metal2 to Metal4 minimum area (see 6_eco.tcl), so this
# session writes no database.
set checkpoint $::env(OUT)/6_drv.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

set edits_file $out/6_setup_edits.tcl
set hold_edits {}
proc write_edits {edits reason} {
    set handle [open $::edits_file w]
    puts $handle "# Setup ECO edits of $::design, written by flow/6_setup_plan.tcl: $reason"
    puts $handle "# Resized cells: instance, master"
    puts $handle [list set setup_edits $edits]
    puts $handle "# Hold delay cells: cell, location in um, load pins"
    puts $handle [list set setup_hold_edits $::hold_edits]
    close $handle
    puts "setup eco: [expr {[llength $edits] / 2}] cells to resize, [llength $::hold_edits] hold delay cells, $reason"
}

# Hold delay cells, after any resizing, for a level that sets a hold margin
# The electrical stage judges its buffers on placement estimates before they
# are routed, and in run 42 its routed buffer on the input stage's fanout
# took one endpoint to -0.157 ns of hold. This session sees the routed wires.
source flow/hold_cells.tcl
proc repair_hold {} {
    if {![info exists ::setup_hold_margin]} {
        return
    }
    set ::hold_edits [hold_cells setup_hold $::setup_hold_margin $::setup_hold_cells $::setup_hold_setup_floor \
        $::setup_hold_max_cells]
    puts [format "setup eco: %d hold delay cells, hold %.3f ns, setup %.3f ns after them" \
        [llength $::hold_edits] [worst_slack -min] [worst_slack -max]]
}

# Levels without settings pass through
if {![file exists flow/$design/6_setup_eco.tcl]} {
    write_edits {} "no settings for the level"
    exit
}
source flow/$design/6_setup_eco.tcl

# Extract the routed wires, with the corners' capacitance as sign-off takes it
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_setup_start.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/6_setup_start.spef $out/6_setup_start_$corner.spef $factor
    read_spef -corner $corner $out/6_setup_start_$corner.spef
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "setup eco: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations before" \
    $setup_before $hold_before $electrical_before]
if {$setup_before >= $setup_eco_floor} {
    repair_hold
    write_edits {} [format "setup %.3f ns is over the floor of %.3f ns" $setup_before $setup_eco_floor]
    exit
}

# Resize only, one drive step at a time, on the extracted wires
# No buffer is added or removed and no pin swapped, so every net keeps its
# instances, its extracted wire still holds once the cells at its ends change
# size, and only the resized cells' nets change shape when they are routed
# again. The resizer's own repair_timing was not used: with the routed
# database's extracted wires it crashed at its first resize (signal 11 in
# grt::GlobalRouter::addDirtyNet), and with placement estimates it judges the
# resized cells' nets by an estimate of a wire that is already routed.
#
# Each round takes the worst endpoint under the margin at the slow corner and
# tries each combinational cell on its path one drive step up. It keeps the
# step that gains the most on that endpoint, when no other endpoint under the
# margin loses slack and none newly falls under it, hold at both corners stays
# over the floor (or, for a level that starts under it, does not fall) and no
# slew or capacitance violation is added. An endpoint with no such step is
# left.
set slow_scene [sta::find_scene slow]
set fast_scene [sta::find_scene fast]
proc hold_slack {} {
    return [sta::time_sta_ui [expr {min([sta::worst_slack_scene $::slow_scene min], \
        [sta::worst_slack_scene $::fast_scene min])}]]
}
proc endpoint_slack {pin} {
    return [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
}
# Endpoints under the margin at the slow corner, with their slack
proc under_margin {} {
    set result {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $::setup_eco_margin] {
        dict set result [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $result
}
proc electrical_count {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The next drive of a cell's function, as the kit names its cells (sg13g2_nand2_1, _2)
proc next_drive {name} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> base drive]} {
        return ""
    }
    set next {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp "^${base}_(\[0-9\]+)\$" [$master getName] -> size] && $size > $drive
                    && [llength [get_lib_cells -quiet */[$master getName]]]} {
                lappend next [list $size [$master getName]]
            }
        }
    }
    return [lindex [lsort -integer -index 0 $next] 0 1]
}

# Cells that may be resized: combinational standard cells off the clock network
proc resizable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        return 0
    }
    foreach pattern {sg13g2_*df* sg13g2_*lgcp* sg13g2_dl* sg13g2_tie* sg13g2_antenna* sg13g2_fill* sg13g2_decap*} {
        if {[string match $pattern [$master getName]]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

set original {}
set left {}
set moves 0
set electrical_now $electrical_before
# A level already under the hold floor may not lose hold
set hold_limit [expr {min($setup_eco_hold_floor, [hold_slack])}]
for {set round 0} {$round < $setup_eco_max_moves} {incr round} {
    set target ""
    foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $setup_eco_margin] {
        if {[get_full_name [get_property $path_end endpoint]] ni $left} {
            set target $path_end
            break
        }
    }
    if {$target eq ""} {
        break
    }
    # A path end lives only until the next timing query, so its pins are
    # taken first
    set endpoint [get_property $target endpoint]
    set endpoint_name [get_full_name $endpoint]
    set slack [get_property $target slack]
    set drivers {}
    foreach point [get_property $target points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} {
            lappend drivers $inst
        }
    }
    set before_move [under_margin]

    set best {}
    foreach inst $drivers {
        if {![resizable $inst]} {
            continue
        }
        set from [[$inst getMaster] getName]
        set to [next_drive $from]
        if {$to eq ""} {
            continue
        }
        set cell [get_cells [$inst getName]]
        replace_cell $cell $to
        set gain [expr {[endpoint_slack $endpoint] - $slack}]
        # No other endpoint under the margin may lose more than a picosecond,
        # and none may newly fall under it
        set fits [expr {[hold_slack] >= $hold_limit}]
        dict for {name value} [under_margin] {
            if {$name ne $endpoint_name && (![dict exists $before_move $name]
                    || $value < [dict get $before_move $name] - 0.001)} {
                set fits 0
                break
            }
        }
        replace_cell $cell $from
        if {abs([endpoint_slack $endpoint] - $slack) > 1e-4} {
            utl::error FLW 56 "setup eco: $endpoint_name does not come back to its slack once [$inst getName] is restored"
        }
        if {$fits && $gain > 0.001 && (![llength $best] || $gain > [lindex $best 0])} {
            set best [list $gain $inst $from $to]
        }
    }
    if {![llength $best]} {
        lappend left $endpoint_name
        puts [format "setup eco: %s left at %.3f ns, no resize gains" $endpoint_name $slack]
        continue
    }
    lassign $best gain inst from to
    set cell [get_cells [$inst getName]]
    replace_cell $cell $to
    set electrical [electrical_count]
    if {$electrical > $electrical_now} {
        replace_cell $cell $from
        lappend left $endpoint_name
        puts [format "setup eco: %s left at %.3f ns, its best resize adds slew or capacitance violations" \
            $endpoint_name $slack]
        continue
    }
    if {![dict exists $original [$inst getName]]} {
        dict set original [$inst getName] $from
    }
    incr moves
    puts [format "setup eco: %s %s to %s, %s %.3f to %.3f ns" [$inst getName] $from $to $endpoint_name \
        $slack [expr {$slack + $gain}]]
}

set edits {}
dict for {name from} $original {
    set master [[[$block findInst $name] getMaster] getName]
    if {$master ne $from} {
        lappend edits $name $master
    }
}
puts "setup eco: $moves resizes in [dict size $original] cells, [llength $left] endpoints left under the margin"

# Judge the choice on the extracted wires: setup by the repair, hold against the floor
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "setup eco: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations after resizing" \
    $setup_after $hold_after $electrical]
if {$hold_after < min($setup_eco_hold_floor, $hold_before)} {
    utl::error FLW 52 [format "setup eco: the resizing takes hold to %.3f ns, under the floor of %.3f ns" \
        $hold_after $setup_eco_hold_floor]
}
if {$electrical > $electrical_before} {
    utl::error FLW 53 "setup eco: the resizing adds slew or capacitance violations ($electrical_before to $electrical)"
}
repair_hold
write_edits $edits [format "setup %.3f to %.3f ns, hold %.3f to %.3f ns by the resizing on the extracted wires" \
    $setup_before $setup_after $hold_before $hold_after]
