# Electrical ECO on the routed database: fanout, capacitance and slew
# The ECO stage routes every signal net again after its own repair_design has
# judged the changed nets on placement estimates, and its reroute can take a
# net over a limit: in run 36 two pins of g_sram[3] ended at 68 fF against
# their 64 fF limit at slow. This stage reads the extracted routes and gives
# each pin over its fanout, capacitance or slew limit at slow a buffer. The
# detailed router cannot read back some of its own wires (DRT-1010, see
# 6_eco.tcl), so, as in the clock-fix stage, every signal net is then routed
# again. A level with nothing to repair passes through. The stage fails if a
# violation is left.
set checkpoint $::env(OUT)/6_setup.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires, with the corners' capacitance as sign-off takes it
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_drv_start.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/6_drv_start.spef $out/6_drv_start_$corner.spef $factor
    read_spef -corner $corner $out/6_drv_start_$corner.spef
}

set fanout_limit 8
set buffer_cell sg13g2_buf_4
set clock_buffer_cell sg13g2_buf_8

# Every pin by its name as the reports print it, without escapes
set iterm_by_name {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        dict set iterm_by_name [string map {\\ {}} [$iterm getName]] $iterm
    }
}

# Loads of a net that count toward its fanout
# Sign-off counts antenna diodes as capacitance but not as fanout, while
# OpenSTA counts them as loads, so a net with diodes can read over the fanout
# limit here and not at sign-off. Fanout is therefore counted without them.
proc counted_loads {net} {
    set loads {}
    foreach net_iterm [$net getITerms] {
        if {[$net_iterm isInputSignal] && [[[$net_iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $net_iterm
        }
    }
    return $loads
}

# Pins over a limit at the slow corner, read from report_check_types
# Each violator line starts with the pin and ends with (VIOLATED); any other
# line must be a heading, a header, a rule or empty. A pin over the fanout
# limit only through antenna diodes is left out.
proc violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow
    set text [sta::redirect_string_end]
    set pins {}
    set section ""
    foreach line [split $text "\n"] {
        set trimmed [string trim $line]
        if {[regexp {^max (slew|capacitance|fanout)} $trimmed -> kind]} {
            set section $kind
        } elseif {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
            if {![dict exists $::iterm_by_name $name] || $section eq ""} {
                utl::error FLW 60 "drv: violator $name is not a pin of the database, or under no heading"
            }
            if {$section eq "fanout"} {
                set net [[dict get $::iterm_by_name $name] getNet]
                if {[llength [counted_loads $net]] <= $::fanout_limit} {
                    puts "drv: $name over the fanout limit only through antenna diodes, left"
                    continue
                }
            }
            dict lappend pins $name $section
        } elseif {$trimmed ne "" && ![regexp {^(Pin|-+$)} $trimmed]} {
            utl::error FLW 61 "drv: unread line of report_check_types: $line"
        }
    }
    return [dict keys $pins]
}

# The STA pin of a database pin, failing where it has none
proc sta_pin {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 62 "drv: no timing pin for [$iterm getName]"
    }
    return $pin
}

set pins [violators]
puts "drv: [llength $pins] pins over their fanout, capacitance or slew limit at slow"
foreach name $pins {
    puts "drv: over a limit: $name"
}
if {![llength $pins]} {
    file copy -force $out/6_setup.odb $out/6_drv.odb
    file mtime $out/6_drv.odb [clock seconds]
    exit
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Each violating pin's net: a driver's net, or the net that an input pin is on
# Its loads are split into groups of at most fanout_limit by position along
# the row, each group behind a buffer at the group's centre; a net with one
# group gets one buffer beside the driver, which then drives only the buffer.
set buffers 0
set touched {}
foreach name $pins {
    set iterm [dict get $iterm_by_name $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    dict set touched [$net getName] 1
    set driver ""
    foreach net_iterm [$net getITerms] {
        if {[$net_iterm isOutputSignal]} {
            set driver $net_iterm
        }
    }
    # Antenna diodes stay on the driver's net; the antenna rounds below judge
    # the new nets
    set sinks {}
    foreach net_iterm [counted_loads $net] {
        lassign [$net_iterm getAvgXY] found x y
        lappend sinks [list $x $y $net_iterm]
    }
    if {$driver eq "" || ![llength $sinks] || [llength [$net getBTerms]]} {
        utl::error FLW 63 "drv: net [$net getName] of $name has no driver pin, no load or a port"
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set cell [expr {$clock ? $clock_buffer_cell : $buffer_cell}]
    set sinks [lsort -real -index 0 $sinks]
    if {[llength $sinks] <= $fanout_limit} {
        lassign [$driver getAvgXY] found x y
        set groups [list [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $sinks]]
    } else {
        set groups {}
        set size [expr {int(ceil([llength $sinks] / double(int(ceil([llength $sinks] / double($fanout_limit))))))}]
        for {set first 0} {$first < [llength $sinks]} {incr first $size} {
            set group [lrange $sinks $first [expr {$first + $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group] / double($dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group] / double($dbu)}]
            lappend groups [list $x $y $group]
        }
    }
    foreach group $groups {
        lassign $group x y members
        set loads [lmap sink $members {sta_pin [lindex $sink 2]}]
        set count_before [llength [$block getInsts]]
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
            -buffer_name drv_$buffers -net_name drv_$buffers
        if {[llength [$block getInsts]] != $count_before + 1} {
            utl::error FLW 64 "drv: no buffer inserted for [llength $loads] loads of [$net getName]"
        }
        incr buffers
    }
    puts "drv: [$net getName] ($name): [llength $sinks] loads behind [llength $groups] ${cell}"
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

# Route every signal net again
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "drv: $buffers buffers added, every signal net to route again"
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_flags [expr {$allow_route_overflow ? {-allow_congestion} : {}}]
global_route -congestion_report_file $reports/6_drv_congestion.rpt {*}$route_flags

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
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_drv.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/6_drv.spef $out/6_drv_$corner.spef $factor
    read_spef -corner $corner $out/6_drv_$corner.spef
}
report_stage 6_drv
set iterm_by_name {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        dict set iterm_by_name [string map {\\ {}} [$iterm getName]] $iterm
    }
}
set left [violators]
puts "drv: [llength $left] pins over a limit after routing"
if {[llength $left]} {
    file delete $out/6_drv.odb
    utl::error FLW 65 "drv: pins still over a limit: [join $left {, }]"
}
