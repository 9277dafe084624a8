# Flat timing of the top
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports
set prefix $reports/${mode}_$corner
set failures {}
puts "flat: $mode mode, $corner corner"

# Record and print a failure
proc fail {message} {
    lappend ::failures $message
    puts "flat: FAIL $::mode $::corner: $message"
}

# Read one corner's cells and SRAM
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)

# Link the top to the slice's gates
# The slice's timing view is never read here, and black boxes are refused, so
# each slice instance stands on the slice's own netlist.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes dcmp_top
set slices [get_cells -filter "ref_name == dcmp_slice" *]
if {[llength $slices] != 4} {
    fail "[llength $slices] dcmp_slice instances, not 4"
}
foreach slice $slices {
    if {![get_property $slice is_hierarchical]} {
        fail "[get_full_name $slice] is not linked to the slice netlist"
    }
}
puts "flat: [llength [get_cells -hierarchical *]] instances, slices [lmap slice $slices {get_full_name $slice}]"

# Read parasitics, stopping on any warning
# A slice output that the top leaves open (in_ready) has no outside net, so its
# port node cannot be joined, and only that warning is let through.
proc read_parasitics {file args} {
    sta::redirect_string_begin
    set status [catch {read_spef {*}$args $file} result]
    set messages [sta::redirect_string_end]
    if {$status} {
        fail "$file: $result"
        return
    }
    set open_ports 0
    set warnings {}
    foreach line [split $messages "\n"] {
        if {![string match "Warning*" $line]} {
            continue
        }
        if {[regexp {^Warning 1655: .*, \S+ not connected to net (\S+)\.$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
                incr open_ports
                continue
            }
        }
        lappend warnings $line
    }
    if {[llength $warnings]} {
        fail "$file [join $args]: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
    puts "flat: read $file [join $args], $open_ports warnings on slice ports that the top leaves open"
}

# Read the top's hand-off constraints of the mode and corner
# They give every port delay as a number, counted from the top's own registers
# as sign-off of the top counts them, so the flat design is held to the port
# budgets that chip integration gets. The top's own SDC would count them from
# the mean clock arrival over every register of the flat design, the slices'
# included, which stands earlier: on run 18 hold from test_mbist_en then read
# -0.161 ns at the fast corner, where sign-off of the top reads +0.100 ns.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {Warning} $messages]} {
    fail "$::env(SDC) has warnings"
}
set_propagated_clock [all_clocks]

# Read the corner's parasitics, each slice's under its instance
# Each file is read once, the top's first, and after the constraints. The
# networks of a net that crosses a slice edge are joined as they are read, and
# a second read of either side leaves the join incomplete, as does a port
# load set after them.
read_parasitics $::env(TOP_SPEF)
foreach slice $slices {
    read_parasitics $::env(SLICE_SPEF) -path [get_full_name $slice]
}
if {[llength $failures]} {
    puts "flat: $mode $corner stopped before timing"
    exit 2
}

# Boundary pins of the slices, by direction
set into_slices {}
set out_of_slices {}
foreach slice $slices {
    foreach pin [get_pins -of_objects $slice] {
        if {[get_property $pin direction] eq "input"} {
            lappend into_slices $pin
        } else {
            lappend out_of_slices $pin
        }
    }
}

# Worst slack of the paths through some pins, or of all paths
proc worst {side {pins {}}} {
    set through [expr {[llength $pins] ? [list -through $pins] : {}}]
    set paths [find_timing_paths -path_delay $side {*}$through -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Write the reports
set fields {-fields {fanout capacitance slew input_pin} -digits 3}
foreach side {max min} check {setup hold} {
    sta::redirect_file_begin $prefix.$check.txt
    puts "dcmp_top flat, $mode mode, $corner corner, $check"
    report_checks -path_delay $side -group_path_count 20 -format end
    report_checks -path_delay $side -group_path_count 3 {*}$fields
    puts "\nInto the slices"
    report_checks -path_delay $side -through $into_slices -group_path_count 10 -format end
    report_checks -path_delay $side -through $into_slices {*}$fields
    puts "\nOut of the slices"
    report_checks -path_delay $side -through $out_of_slices -group_path_count 10 -format end
    report_checks -path_delay $side -through $out_of_slices {*}$fields
    sta::redirect_file_end
}

# Summary figures
set figures {}
foreach side {max min} check {setup hold} {
    set all [worst $side]
    set into [worst $side $into_slices]
    set out [worst $side $out_of_slices]
    dict set figures $check [list $all $into $out]
    if {$all eq ""} {
        fail "no $check path found"
        continue
    }
    foreach value [list $all $into $out] label {all "into the slices" "out of the slices"} {
        if {$value ne "" && $value < 0} {
            fail [format "%s slack %.3f ns (%s)" $check $value $label]
        }
    }
}

# One line for the mode and corner
proc shown {value} {
    if {$value eq ""} {
        return "   none"
    }
    return [format "%7.3f" $value]
}
lassign [dict get $figures setup] setup setup_in setup_out
lassign [dict get $figures hold] hold hold_in hold_out
set line [format "%-5s %-4s  WNS %s  TNS %9.3f  into slices %s  out %s  |  WHS %s  THS %8.3f  into slices %s  out %s  %s" \
    $mode $corner [shown $setup] [total_negative_slack -max] [shown $setup_in] [shown $setup_out] \
    [shown $hold] [total_negative_slack -min] [shown $hold_in] [shown $hold_out] \
    [expr {[llength $failures] ? "FAIL" : "pass"}]]
set handle [open $prefix.summary.txt w]
puts $handle $line
close $handle
puts "flat: $line"
if {[llength $failures]} {
    exit 1
}
