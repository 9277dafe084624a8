# Abstract and timing views of the slice
set design $::env(DESIGN)
set corner $::env(CORNER)
set views $::env(OUT)/views
file mkdir $views
set_thread_count $::env(NUM_THREADS)

# One corner a session, or the view takes the slow corner's clock-to-output
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECKPOINT)

# Constraints without port drivers, which write_timing_model would add to every arc
# With the tree built, the clock is propagated and the view carries its latency.
set timing_view 1
regexp {/(\d)_[^/]*$} $::env(CHECKPOINT) -> stage_number
set ::clock_tree_built [expr {$stage_number >= 5}]
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC)

# Extracted wires once the slice is routed, else the placement estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# The kit's extraction rules are nominal only, and sign-off times the slow
# corner with 1.12 times their capacitance and the fast corner with 0.88
# times, so each corner's view is written from its own scaled parasitics.
if {$routed} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/$design.spef
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    exec python3 flow/scale_spef.py $views/$design.spef $views/${design}_$corner.spef $factor
    read_spef $views/${design}_$corner.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Abstract, written with the slow corner
if {$corner eq "slow"} {
    set draft $views/$design.draft.lef
    write_abstract_lef $draft

    # Outline and the supply straps on the pin layer
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
        [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
    source flow/$design/settings.tcl
    set pin_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
    set spacing [expr {[$pin_layer getSpacing] / $dbu}]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $pin_layer} {
                    continue
                }

                # Widen a strap by the spacing on its long sides only, and
                # keep it inside the outline, where a horizontal strap of the
                # top would otherwise stick out at both ends
                set x_margin [expr {[$box getDX] < [$box getDY] ? $spacing : 0.0}]
                set y_margin [expr {[$box getDX] < [$box getDY] ? 0.0 : $spacing}]
                lappend straps [format "%.3f %.3f %.3f %.3f" \
                    [expr {max([$box xMin] / $dbu - $x_margin, [$die xMin] / $dbu)}] \
                    [expr {max([$box yMin] / $dbu - $y_margin, [$die yMin] / $dbu)}] \
                    [expr {min([$box xMax] / $dbu + $x_margin, [$die xMax] / $dbu)}] \
                    [expr {min([$box yMax] / $dbu + $y_margin, [$die yMax] / $dbu)}]]
            }
        }
    }

    # Obstruct every routing layer below the pin layer over the whole outline,
    # so that the parent routes no signal across the block, and the pin layer
    # only along the straps, so that the parent's own straps can run in the
    # gaps between them. That is Metal1 to Metal5 for the slice, and TopMetal1
    # too for the top, whose own straps and the slices' run on it.
    set signal_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$pin_layer getRoutingLevel]} {
            lappend signal_layers [$layer getName]
        }
    }
    set input [open $draft]
    set output [open $views/$design.lef w]
    set section ""
    foreach line [split [read $input] "\n"] {
        set words [string map {";" ""} $line]
        if {[lindex $words 0] eq "OBS"} {
            set section obstruction
            puts $output $line
            foreach name $signal_layers {
                puts $output "    LAYER $name ;"
                puts $output "     RECT  $outline ;"
            }
            puts $output "    LAYER $supply_pin_layer ;"
            foreach strap [lsort -unique $straps] {
                puts $output "     RECT  $strap ;"
            }
            continue
        }
        if {$section eq "obstruction" && [lindex $words 0] eq "END"} {
            set section ""
        }
        if {$section ne "obstruction"} {
            puts $output $line
        }
    }
    close $input
    close $output
    file delete $draft
}
