# Partition utilization and clock tree
# Run without LEVEL, this script starts one session of itself for each level
# and writes the table. A session with LEVEL set measures that level alone,
# because a session holds one database.
set levels {dcmp_slice dcmp_top}

if {[info exists ::env(LEVEL)]} {
    # Load the final database with both corners and the functional constraints
    set checkpoint $::env(DB)
    set ::clock_tree_built 1
    source flow/load.tcl
    set_propagated_clock [all_clocks]

    # Read the extracted parasitics of each corner, and stop on any of their warnings
    utl::teeStringBegin
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING} $messages]} {
        utl::error FLW 24 "the parasitics do not match $checkpoint"
    }

    # Sum the placed cells and macros, fill aside
    set cell_area 0.0
    set macro_area 0.0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set area [expr {[$box getDX] / double($dbu) * [$box getDY] / double($dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros [string map {\\ {}} [$inst getName]]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    # Region of the partition
    # The slice fills its core. The top's region is its rows less the hard
    # blockages of the plain channels, as in the floorplan check.
    if {$design eq "dcmp_slice"} {
        set core [$block getCoreArea]
        set region [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
    } else {
        set region 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set free [$box dx]
            foreach blockage [$block getBlockages] {
                if {[$blockage isSoft] || [$blockage getMaxDensity] != 0} {
                    continue
                }
                set other [$blockage getBBox]
                set overlap_x [expr {max(0, min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin]))}]
                set overlap_y [expr {max(0, min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin]))}]
                set free [expr {$free - $overlap_x * $overlap_y / double([$box dy])}]
            }
            set region [expr {$region + $free / double($dbu) * [$box dy] / double($dbu)}]
        }

        # The slices stand outside the top's region
        set macro_area 0.0
    }
    set figures [dict create cells $cell_area macros $macro_area region $region \
        utilization [expr {($cell_area + $macro_area) / $region}]]

    # Report the clock tree as the flow does, then read its figures back
    report_clock_tree partitions
    set handle [open $reports/partitions_clocks.txt]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set pattern_registers {^(\S+)\s+(\S+)\s+registers\s+(\d+)\s+latency min\s+(\S+) mean\s+(\S+) max\s+(\S+) ns\s+spread\s+(\S+) ns$}
    set pattern_macro {^(\S+)\s+(\S+)\s+macro pin (\S+)\s+arrival\s+(\S+) ns$}
    foreach line $lines {
        if {[regexp $pattern_registers $line -> clock corner count low mean high spread]} {
            dict set figures clocks $clock $corner [list $count $low $mean $high $spread]
        } elseif {[regexp $pattern_macro $line -> clock corner pin arrival]} {
            dict set figures pins $pin $corner $arrival
            dict set figures pin_clocks $pin $clock
        } else {
            utl::error FLW 20 "unread clock tree line: $line"
        }
    }

    # Every clock at both corners, and every macro's clock pin
    if {![dict exists $figures clocks]} {
        utl::error FLW 21 "no register clock latency in $reports/partitions_clocks.txt"
    }
    dict for {clock corners} [dict get $figures clocks] {
        foreach corner {slow fast} {
            if {![dict exists $corners $corner]} {
                utl::error FLW 22 "$clock has no register latency at $corner"
            }
        }
    }
    foreach macro $macros {
        set found 0
        if {[dict exists $figures pins]} {
            dict for {pin corners} [dict get $figures pins] {
                if {[string first "$macro/" $pin] == 0 && [dict exists $corners slow] && [dict exists $corners fast]} {
                    set found 1
                }
            }
        }
        if {!$found} {
            utl::error FLW 23 "no clock arrival at both corners for macro $macro"
        }
    }

    set handle [open $::env(FIGURES) w]
    puts $handle $figures
    close $handle
    puts "partitions: $design measured"
    exit 0
}

# Inputs, with the latest final database of each level
set output [expr {[info exists ::env(PARTITION_REPORT)] ? $::env(PARTITION_REPORT) : "build/reports/partitions.txt"}]
set work [expr {[info exists ::env(PARTITION_WORK)] ? $::env(PARTITION_WORK) : "build/reports/partitions"}]
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/dcmp_slice/views"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
foreach level $levels {
    set prefix [string toupper [string map {dcmp_ {}} $level]]
    foreach kind {db spef} extension {odb spef} {
        set name ${prefix}_[string toupper $kind]
        dict set inputs $level $kind [expr {[info exists ::env($name)] ? $::env($name) : "build/$level/7_final.$extension"}]
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set cell_lib(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_lib(dcmp_slice,slow) $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
set macro_lib(dcmp_slice,fast) $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
set macro_lib(dcmp_top,slow) $slice_views/dcmp_slice_slow.lib
set macro_lib(dcmp_top,fast) $slice_views/dcmp_slice_fast.lib

# Stop on a missing input
set missing {}
foreach level $levels {
    foreach file [list [dict get $inputs $level db] [dict get $inputs $level spef] $macro_lib($level,slow) $macro_lib($level,fast)] {
        if {![file exists $file]} {
            lappend missing $file
        }
    }
}
if {[llength $missing]} {
    puts "partitions: FAIL missing [join $missing {, }]"
    exit 1
}
file mkdir $work [file dirname $output]

# Measure each level in a session of its own
# Sign-off takes max and min RC as the nominal capacitance times 1.12 and 0.88,
# so each level's SPEF is scaled into a copy for each corner.
set results {}
foreach level $levels {
    puts "partitions: measuring $level"
    foreach corner {slow fast} factor {1.12 0.88} {
        set scaled($corner) $work/${level}_$corner.spef
        if {[catch {exec python3 flow/scale_spef.py [dict get $inputs $level spef] $scaled($corner) $factor} message]} {
            puts "partitions: FAIL $message"
            exit 1
        }
        puts $message
    }
    set figures_file $work/$level.figures
    file delete $figures_file
    set log $work/$level.log
    set status [catch {
        exec env LEVEL=$level DESIGN=$level OUT=$work/$level NUM_THREADS=$threads DB=[dict get $inputs $level db] \
            SPEF_SLOW=$scaled(slow) SPEF_FAST=$scaled(fast) FIGURES=$figures_file \
            CELL_LIB_SLOW=$cell_lib(slow) CELL_LIB_FAST=$cell_lib(fast) \
            MACRO_LIB_SLOW=$macro_lib($level,slow) MACRO_LIB_FAST=$macro_lib($level,fast) \
            SDC=constraints/$level.func.sdc PLATFORM_DIR=$::env(FLOW_HOME)/platforms/ihp-sg13g2 \
            openroad -exit -no_splash -threads $threads [info script] >& $log
    }]
    if {$status || ![file exists $figures_file]} {
        puts "partitions: FAIL $level could not be measured, see $log"
        puts [exec tail -n 8 $log]
        exit 1
    }
    set handle [open $figures_file]
    dict set results $level [read $handle]
    close $handle
}

# Write the table
set table {}
lappend table "Partition utilization and clock tree, final databases with extracted parasitics (max RC at slow, min RC at fast)"
lappend table "The top's utilization counts its own cells over its rows, without the slices."
lappend table ""
lappend table [format "%-11s %12s %12s %12s %12s" Level "Cells um2" "Macros um2" "Region um2" Utilization]
dict for {level figures} $results {
    lappend table [format "%-11s %12.0f %12.0f %12.0f %11.1f%%" $level [dict get $figures cells] \
        [dict get $figures macros] [dict get $figures region] [expr {100 * [dict get $figures utilization]}]]
}
lappend table ""
lappend table [format "%-11s %-9s %-6s %-14s %6s %7s %7s %7s %7s" Level Clock Corner Sinks Count "Min ns" "Mean ns" "Max ns" "Skew ns"]
dict for {level figures} $results {
    dict for {clock corners} [dict get $figures clocks] {
        foreach corner {slow fast} {
            lassign [dict get $corners $corner] count low mean high spread
            lappend table [format "%-11s %-9s %-6s %-14s %6d %7.3f %7.3f %7.3f %7.3f" \
                $level $clock $corner registers $count $low $mean $high $spread]
            set arrivals {}
            if {[dict exists $figures pins]} {
                dict for {pin pin_corners} [dict get $figures pins] {
                    if {[dict get $figures pin_clocks $pin] eq $clock} {
                        lappend arrivals [dict get $pin_corners $corner]
                    }
                }
            }
            if {[llength $arrivals]} {
                set low [tcl::mathfunc::min {*}$arrivals]
                set high [tcl::mathfunc::max {*}$arrivals]
                set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
                lappend table [format "%-11s %-9s %-6s %-14s %6d %7.3f %7.3f %7.3f %7.3f" \
                    $level $clock $corner "macro pins" [llength $arrivals] $low $mean $high [expr {$high - $low}]]
            }
        }
    }
}
lappend table ""
lappend table [format "%-28s %-9s %8s %8s" "Clock pin at the top" Clock "Slow ns" "Fast ns"]
dict for {pin corners} [dict get $results dcmp_top pins] {
    lappend table [format "%-28s %-9s %8.3f %8.3f" $pin [dict get $results dcmp_top pin_clocks $pin] \
        [dict get $corners slow] [dict get $corners fast]]
}

# Judge each level's utilization against the specification's 56%
# The target is given to a whole percent, so each level is compared at that
# precision: 56.2% meets it, 56.5% and over or under 55.5% miss it.
# A miss that the pending list (PENDING, signoff/pending by default) names
# under utilization_LEVEL is printed with its row and does not fail the report.
set target 56
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set pending_rows {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)} $line -> key]} {
            dict set pending_rows $key [string trim $line]
        }
    }
    close $handle
}
set misses {}
set listed {}
lappend table ""
dict for {level figures} $results {
    set percent [expr {100 * [dict get $figures utilization]}]
    set verdict [expr {abs($percent - $target) < 0.5 ? "met" : "MISS"}]
    lappend table [format "%-11s utilization %.1f%% against %d%%, %s" $level $percent $target $verdict]
    if {$verdict eq "met"} {
        continue
    }
    if {[dict exists $pending_rows utilization_$level]} {
        lappend table "            listed in $pending_file: [dict get $pending_rows utilization_$level]"
        lappend listed utilization_$level
    } else {
        lappend misses [format "%s %.1f%% against %d%%" $level $percent $target]
    }
}

set handle [open $output w]
puts $handle [join $table "\n"]
close $handle
puts [join $table "\n"]
puts "partitions: written to $output"
if {[llength $misses]} {
    puts "partitions: FAIL utilization [join $misses {, }]"
    exit 1
}
if {[llength $listed]} {
    puts "partitions: pass but for the misses listed in $pending_file: [join $listed {, }]"
} else {
    puts "partitions: pass"
}
