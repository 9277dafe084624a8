# Hand-off netlists and parasitics
set design $::env(DESIGN)
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set_thread_count $::env(NUM_THREADS)
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
puts "handoff: $design at $corner from $::env(CHECKPOINT)"

# Netlists, once for both corners
# The plain netlist leaves out cells without a signal pin (fill, tap and
# decap), as the netlist that sign-off simulates does. The one with supply pins
# keeps every cell, because the decap cells hold devices that LVS counts.
if {$corner eq "slow"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach pin [$master getMTerms] {
                incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $handoff/$design.v
    write_verilog -include_pwr_gnd $handoff/$design.pg.v
    puts "handoff: netlists $design.v and $design.pg.v, [llength $physical] physical masters left out of $design.v"
}

# Via resistance of the technology LEF
# The database carries the flow's setRC values, ten times lower than the kit's.
# Sign-off extracts with the kit's values, so they are set here from the LEF.
set lef [open $::env(TECH_LEF)]
set layer ""
set cuts {}
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        dict set cuts $layer ""
    } elseif {[dict exists $cuts $layer] && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
    }
}
close $lef
dict for {name ohms} $cuts {
    if {$ohms eq ""} {
        utl::error FLW 31 "cut layer $name has no resistance in $::env(TECH_LEF)"
    }
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
    puts "handoff: $name $ohms ohm a cut"
}

# Extract with the kit's rules, then scale to the corner
# Sign-off takes max RC at the slow corner and min RC at the fast corner as the
# nominal capacitance times 1.12 and 0.88, with the resistance unchanged.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $handoff/${design}_nominal_$corner.spef
write_spef $nominal
set factor [dict get {slow 1.12 fast 0.88} $corner]
exec python3 flow/scale_spef.py $nominal $handoff/${design}_$corner.spef $factor
file delete $nominal
puts "handoff: ${design}_$corner.spef, capacitance times $factor"
