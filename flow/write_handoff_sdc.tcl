# Stand-alone constraints of one mode and corner
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set source_sdc $::env(SOURCE_SDC)
set target $::env(TARGET)
set facts_file $::env(FACTS)
set_thread_count $::env(NUM_THREADS)

# Worst setup and hold slack at every port and of the whole level
proc port_facts {} {
    set facts {}
    foreach side {max min} {
        lappend facts "design $side [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
    }
    foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
        set object [get_ports $port]

        # A port under case analysis reads a slack only without a reference pin
        if {[sta::pin_sim_logic_value [sta::find_pin $port]] in {0 1}} {
            continue
        }
        foreach side {max min} {
            set slack [get_property $object slack_$side]
            if {$slack eq "INF" || $slack eq ""} {
                continue
            }
            lappend facts "$port $side [format %.4f $slack]"
        }
    }
    return $facts
}

# Timed layout of the corner
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECKPOINT)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Check a written file: it must read without a warning and time every port as
# the mode's own constraints did
if {$::env(ROLE) eq "check"} {
    # Capture the read through the logger, which carries the tool's messages
    # The capture ends on a line of its own, so a capture that holds nothing
    # fails instead of passing as a clean read.
    if {[catch {utl::teeStringBegin} result]} {
        utl::error FLW 48 "$target: its messages cannot be captured: $result"
    }
    set status [catch {read_sdc $target} result]
    utl::report "handoff: read of $target ended"
    if {[catch {utl::teeStringEnd} messages]} {
        utl::error FLW 48 "$target: its messages cannot be captured: $messages"
    }
    if {[string first "handoff: read of $target ended" $messages] < 0} {
        utl::error FLW 49 "$target: the capture of its read holds none of its messages"
    }
    set pattern {^\s*(\[(WARNING|ERROR) [^]]*\]|(Warning|Error)\M).*$}
    if {[regexp -line $pattern $messages line]} {
        utl::error FLW 41 "$target: [string trim $line]"
    }
    if {$status} {
        utl::error FLW 50 "$target: $result"
    }

    # Compare the slacks with those of the mode's own file
    set expected {}
    set channel [open $facts_file]
    foreach line [split [string trim [read $channel]] "\n"] {
        dict set expected [lrange $line 0 1] [lindex $line 2]
    }
    close $channel
    set found {}
    foreach line [port_facts] {
        dict set found [lrange $line 0 1] [lindex $line 2]
    }

    # Delays are written to 0.1 ps, so slacks may move by that much
    set differences 0
    dict for {key slack} $expected {
        if {![dict exists $found $key] || abs([dict get $found $key] - $slack) > 0.0003} {
            puts "handoff: [join $key] slack [expr {[dict exists $found $key] ? [dict get $found $key] : "missing"}] against $slack"
            incr differences
        }
    }
    foreach key [dict keys $found] {
        if {![dict exists $expected $key]} {
            puts "handoff: [join $key] slack [dict get $found $key], unconstrained before"
            incr differences
        }
    }
    if {$differences} {
        utl::error FLW 42 "$target times $differences of [dict size $expected] port and design slacks differently from $source_sdc"
    }
    puts "handoff: $target times all [dict size $expected] port and design slacks as $source_sdc"
    exit 0
}

# Split a script into commands, keeping comments and blank lines
proc commands {text} {
    set found {}
    set pending ""
    foreach line [split $text "\n"] {
        if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend found [string trim $line]
            continue
        }
        append pending [expr {$pending eq "" ? "" : "\n"}] $line
        if {[info complete $pending]} {
            lappend found [string trim $pending]
            set pending ""
        }
    }
    if {$pending ne ""} {
        utl::error FLW 43 "incomplete command in $::source_sdc: $pending"
    }
    return $found
}

# Port delay with its reference register's clock arrival resolved
# An input delay counts from the reference pin's clock arrival, late for -max
# and early for -min, and an output delay's required time likewise, so the
# arrival is added to an input delay and taken from an output delay.
proc resolve_delay {command clock side value ports} {
    set arrival [dict get $::arrivals $clock $side]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    format "%s -clock %s -%s %.4f %s" $command $clock $side [expr {$value + $sign * $arrival}] $ports
}

# Evaluate each command of the mode's file and write it with numbers in place
# of the helper's words and of port sets held in variables
set arrivals {}
set port_sets {}
proc resolve {text output} {
    foreach command [commands $text] {
        if {$command eq "" || [string index $command 0] eq "#"} {
            puts $output $command
            continue
        }

        # Helper source: the clocks become propagated in its place
        if {[regexp {^source\s+(\S+)$} $command -> file] && [file tail $file] eq "sdc.tcl"} {
            uplevel #0 $command
            puts $output "set_propagated_clock \[all_clocks\]"
            continue
        }

        # Mean arrival: resolve the reference register's clock arrival
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> name clock]} {
            uplevel #0 $command
            set words [set ::$name]
            set mean [mean_clock_arrival $clock]
            if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
                utl::error FLW 44 "$clock has no reference register: $words"
            }
            set pin [lindex $words 3]
            set vertex [lindex [$pin vertices] 0]
            foreach side {max min} {
                set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
                dict set ::arrivals $clock $side [sta::time_sta_ui [$path arrival]]
            }
            dict set ::clocks $name $clock
            set late [format %.4f [dict get $::arrivals $clock max]]
            set early [format %.4f [dict get $::arrivals $clock min]]
            puts $output "# $clock at $::corner: mean clock arrival at its registers [format %.4f $mean] ns."
            puts $output "# Its port delays count from [sta::get_full_name $pin],"
            puts $output "# reached at $late ns late and $early ns early. The late arrival is in every"
            puts $output "# -max delay and the early one in every -min delay, added at inputs and taken"
            puts $output "# off at outputs."
            puts "handoff: $clock mean arrival [format %.4f $mean] ns, reference [sta::get_full_name $pin] late $late early $early"
            continue
        }

        # Port set: keep its text for the commands that name it
        if {[regexp {^set\s+(\w+)\s+(\[get_ports\s.*\])$} $command -> name ports]} {
            uplevel #0 $command
            dict set ::port_sets $name $ports
            continue
        }

        # Conditional: the branch that this session takes
        if {[regexp {^if\s} $command]} {
            if {[llength $command] != 3} {
                utl::error FLW 47 "$::source_sdc: an if with an else: $command"
            }
            if {[uplevel #0 [list expr [lindex $command 1]]]} {
                resolve [string trim [lindex $command 2]] $output
            }
            continue
        }

        # Port delay on a mean arrival, with -max, -min or both
        uplevel #0 $command
        set pattern {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:-(max|min)\s+)?([-0-9.]+)\s+(.+)$}
        if {[regexp $pattern $command -> name variable side value ports]} {
            if {[regexp {^\$(\w+)$} $ports -> set_name]} {
                set ports [dict get $::port_sets $set_name]
            }
            set clock [dict get $::clocks $variable]
            foreach one [expr {$side eq "" ? {max min} : $side}] {
                puts $output [resolve_delay $name $clock $one $value $ports]
            }
            continue
        }

        # Other commands, with port sets written out
        foreach name [lsort -unique [regexp -all -inline {\$\w+} $command]] {
            set name [string range $name 1 end]
            if {![dict exists $::port_sets $name]} {
                utl::error FLW 45 "$::source_sdc: no port set \$$name in: $command"
            }
            set ports [string map {\\ \\\\ & \\&} [dict get $::port_sets $name]]
            regsub -all "\\\$$name\\M" $command $ports command
        }
        puts $output $command
    }
}

set clocks {}
set input [open $source_sdc]
set text [read $input]
close $input
set output [open $target.part w]
puts $output "# $design constraints, $mode mode, $corner corner"
puts $output "# Written by make handoff from $source_sdc and the final database"
puts $output "# (sha256 [lindex [exec sha256sum $::env(CHECKPOINT)] 0])"
puts $output "# with its $corner parasitics. Do not edit. Port delays count from the clock"
puts $output "# edge at the port, and the clocks are propagated."
puts $output ""
resolve $text $output
close $output

# Refuse what a stand-alone file may not hold
set output [open $target.part]
set written [regsub -all -line {^#.*$} [read $output] ""]
close $output
foreach word {source at_mean_arrival mean_clock_arrival -reference_pin \{*\} $} {
    if {[string first $word $written] >= 0} {
        utl::error FLW 46 "$target.part still holds '$word'"
    }
}

# Slacks for the check of the written file
set output [open $facts_file w]
puts $output [join [port_facts] "\n"]
close $output
file rename -force $target.part $target
puts "handoff: $target"
