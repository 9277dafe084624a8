# Pins over their electrical limits on the extracted routes
set fanout_limit 8

# Every pin by its name as the reports print it, without escapes
proc index_iterms {} {
    set ::iterm_by_name {}
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            dict set ::iterm_by_name [string map {\\ {}} [$iterm getName]] $iterm
        }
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
    index_iterms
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
