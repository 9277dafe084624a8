# Flow timing of a final database by mode and corner
set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(OUT)/7_final.odb
read_spef $::env(OUT)/7_final_$corner.spef

# Read the mode's constraints as the flow reads its own
# Port budgets count from the registers' clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Worst setup and hold of every path group, and the worst paths
set handle [open $::env(OUT)/reports/7_timing_${mode}_$corner.txt w]
puts $handle [format "%s %s %s setup %.4f hold %.4f" $design $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
