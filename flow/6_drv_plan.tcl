# Electrical ECO, first session: choose the buffers and resizes on the
# extracted routes
# The ECO stage routes every signal net again after its own repair_design has
# judged the changed nets on placement estimates, and its reroute can take a
# net over a limit: in run 36 two pins of g_sram[3] ended at 68 fF against
# their 64 fF limit at slow. This session reads the extracted routes and
# writes a buffer for each net with a pin over its fanout, capacitance or
# slew limit at slow to 6_drv_edits.tcl. Extraction leaves wires in the
# session that the detailed router cannot read back (DRT-1010 and 500,000
# violations in run 37), so the stage's second session applies the edits to
# the database as it was written.
set checkpoint $::env(OUT)/6_fix.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/drv_limits.tcl

# Extract the routed wires, with the corners' capacitance as sign-off takes it
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_drv_start.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 flow/scale_spef.py $out/6_drv_start.spef $out/6_drv_start_$corner.spef $factor
    read_spef -corner $corner $out/6_drv_start_$corner.spef
}

set buffer_cell sg13g2_buf_4
set clock_buffer_cell sg13g2_buf_8

set pins [violators]
puts "drv: [llength $pins] pins over their fanout, capacitance or slew limit at slow"
foreach name $pins {
    puts "drv: over a limit: $name"
}

# Each violating pin's net: a driver's net, or the net that an input pin is on
# Its loads are split into groups of at most fanout_limit by position along
# the row, each group behind a buffer at the group's centre; a net with one
# group gets one buffer beside the driver, which then drives only the buffer.
set edits {}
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
    # Antenna diodes stay on the driver's net; the antenna rounds judge the
    # new nets
    set sinks {}
    foreach net_iterm [counted_loads $net] {
        lassign [$net_iterm getAvgXY] found x y
        lappend sinks [list $x $y [$net_iterm getName]]
    }
    if {$driver eq "" || ![llength $sinks] || [llength [$net getBTerms]]} {
        utl::error FLW 63 "drv: net [$net getName] of $name has no driver pin, no load or a port"
    }
    set cell [expr {[$net getSigType] eq "CLOCK" ? $clock_buffer_cell : $buffer_cell}]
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
        lappend edits [list $cell $x $y [lmap sink $members {lindex $sink 2}]]
    }
    puts "drv: [$net getName] ($name): [llength $sinks] loads behind [llength $groups] ${cell}"
}

# Clock leaves to resize, where the level names them
set resizes {}
if {[file exists flow/$design/6_drv.tcl]} {
    source flow/$design/6_drv.tcl
}
if {[info exists drv_clock_leaves]} {
    foreach inst [$block getInsts] {
        if {[regexp $drv_clock_leaves [$inst getName]] && [[$inst getMaster] getName] ne $drv_clock_leaf_master} {
            lappend resizes [$inst getName] $drv_clock_leaf_master
        }
    }
    puts "drv: [expr {[llength $resizes] / 2}] clock leaves to resize to $drv_clock_leaf_master"
}

set handle [open $out/6_drv_edits.tcl w]
puts $handle "# Electrical ECO of $design, written by flow/6_drv_plan.tcl"
puts $handle "# Buffers: cell, location in um, load pins"
puts $handle [list set drv_edits $edits]
puts $handle "# Resized cells: instance, master"
puts $handle [list set drv_resizes $resizes]
close $handle
puts "drv: [llength $edits] buffers to add, [expr {[llength $resizes] / 2}] cells to resize"
