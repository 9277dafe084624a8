# Session setup
set design $::env(DESIGN)
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)
source flow/$design/settings.tcl

# Read the slow corner, and from the clock tree on the fast corner beside it
if {[info exists ::env(CELL_LIB_FAST)]} {
    define_corners slow fast
    foreach corner {slow fast} {
        set upper [string toupper $corner]
        read_liberty -corner $corner $::env(CELL_LIB_$upper)
        foreach lib $::env(MACRO_LIB_$upper) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    read_liberty $::env(CELL_LIB_SLOW)
    foreach lib $::env(MACRO_LIB_SLOW) {
        read_liberty $lib
    }
}

# Start from the netlist or from the previous checkpoint
if {[file extension $checkpoint] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $checkpoint
    link_design $design
} else {
    read_db $checkpoint
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Kit grid: rows and sites, and the cells' track pitches
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set track_x [expr {[[$tech findLayer Metal2] getPitch] / double($dbu)}]
set track_y [expr {[[$tech findLayer Metal1] getPitch] / double($dbu)}]

# Read the constraints, and stop on any of their warnings
# Once the tree is built (clock_tree_built set by the stage), the SDC counts the
# port budgets from the registers' mean clock arrival, so it is read again
# whenever the tree changes.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(SDC)
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING} $messages]} {
        utl::error FLW 1 "$::env(SDC) has warnings, such as a name that matches nothing"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
read_constraints

# Cell counts of the level, macros apart
proc count_cells {} {
    set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 macros 0]
    foreach inst [$::block getInsts] {
        set cell [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            dict incr counts macros
            continue
        }
        dict incr counts cells
        foreach {kind pattern} {buffers sg13g2_buf_* inverters sg13g2_inv_* ties sg13g2_tie* flops sg13g2_*df*} {
            if {[string match $pattern $cell]} {
                dict incr counts $kind
            }
        }
    }
    dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts inverters]}]
    return $counts
}

# Timing summary of a stage, and its line in the stage table
# From the clock tree on, setup and hold are given at both corners.
proc report_stage {stage} {
    set counts [count_cells]
    set corners [expr {[info exists ::env(CELL_LIB_FAST)] ? {slow fast} : {slow}}]
    sta::redirect_file_begin $::reports/$stage.txt
    puts "$::design after $stage, corners $corners, func constraints"
    report_design_area
    puts "Cells: [dict get $counts cells], without buffers and inverters [dict get $counts logic],\
        ties [dict get $counts ties], flops [dict get $counts flops], macros [dict get $counts macros]"
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
        foreach side {max min} {
            puts "\n$corner corner, [dict get {max setup min hold} $side]"
            report_checks -path_delay $side {*}$scene -group_path_count 5 -format end
            report_checks -path_delay $side {*}$scene -fields {fanout capacitance slew input_pins} -digits 3
        }
    }
    sta::redirect_file_end

    set figures {}
    foreach corner $corners {
        set scene [sta::find_scene [expr {[llength $corners] > 1 ? $corner : [lindex [sta::scenes] 0]}]]
        foreach side {max min} {
            dict set figures $corner $side wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            dict set figures $corner $side tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
    }
    set line [format "%-18s WNS %7.3f ns  TNS %9.3f ns  cells %6d  logic %6d" $stage \
        [dict get $figures slow max wns] [dict get $figures slow max tns] [dict get $counts cells] [dict get $counts logic]]
    if {[llength $corners] > 1} {
        append line [format "  fast WNS %7.3f  hold WNS slow %7.3f fast %7.3f ns  hold TNS slow %8.3f fast %8.3f ns" \
            [dict get $figures fast max wns] [dict get $figures slow min wns] [dict get $figures fast min wns] \
            [dict get $figures slow min tns] [dict get $figures fast min tns]]
    }
    set lines {}
    if {[file exists $::reports/stages.txt]} {
        set handle [open $::reports/stages.txt]
        set lines [lsearch -all -inline -not -glob [split [string trim [read $handle]] "\n"] "$stage *"]
        close $handle
    }
    set handle [open $::reports/stages.txt w]
    puts $handle [join [lsort [linsert $lines end $line]] "\n"]
    close $handle
    puts $line
}

# Clock arrival at the registers and macros, at every corner
proc report_clock_tree {stage} {
    set lines {}
    set macro_cells [::clock_arrival::macros]
    dict for {clock pins} [::clock_arrival::latencies $macro_cells] {
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner $time
            }
        }
        dict for {corner values} $times {
            set values [lmap value $values {sta::time_sta_ui $value}]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            lappend lines [format "%-9s %-5s registers %5d  latency min %6.3f mean %6.3f max %6.3f ns  spread %6.3f ns" $clock $corner \
                [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
        }
    }
    foreach inst [lsort [lmap inst [$::block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
        foreach pin [get_pins -quiet -of_objects [get_cells $inst]] {
            if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} {
                continue
            }
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
                dict for {corner time} $corners {
                    lappend lines [format "%-9s %-5s macro pin %s  arrival %6.3f ns" $clock $corner [get_full_name $pin] [sta::time_sta_ui $time]]
                }
            }
        }
    }
    set handle [open $::reports/${stage}_clocks.txt w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
}
