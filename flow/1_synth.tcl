# Synthesis
yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set cell_lib $::env(CELL_LIB_SLOW)
set reports $out/reports
file mkdir $reports

# Read the kit cells and the line SRAM as black boxes
read_liberty -lib $cell_lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty -lib $lib
}

# Read the RTL, with hardened blocks left as black boxes
set slang_args [list --top $design]
foreach block $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Elaborate and optimize flat
# Carry chains map to Kogge-Stone prefix trees: as ripple carry, the slice's
# 16-bit prediction add alone took 6 ns of the 8.51 ns period at the slow corner.
synth -top $design -flatten -run :fine
synth -top $design -flatten -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove

# Name every flop and latch after the register it holds
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys rename -wire -suffix _latch {t:$_DLATCH*}
opt -purge

# Map flops, keeping the kit's clock gates and odd cells out of the logic
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Map logic for the core period at the slow corner
setundef -zero
set delay_ps [expr {round($::env(CLOCK_PERIOD_NS) * 1000)}]
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
set abc_script "+strash;dch;map -B 0.9 -D $delay_ps;topo;stime -c;buffer -c;upsize -c -D $delay_ps;dnsize -c -D $delay_ps;stime -p"
abc -liberty $cell_lib -constr $constraints -D $delay_ps -script $abc_script {*}$dont_use_args

# Clean up for the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Instantiate hardened blocks without parameters, which the netlist readers of
# the layout tools do not take
foreach block $::env(BLACKBOXES) {
    set dump [tee -q -s result.string dump t:$block]
    foreach {- name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$block
    }
}

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
tee -q -o $reports/1_synth_stat.txt stat -liberty $cell_lib

# Count cells with and without buffers and inverters
proc count {pattern} {
    set text [tee -q -s result.string select -count {*}$pattern]
    regexp {(\d+) objects} $text -> number
    return $number
}
set cells [count {t:sg13g2_* t:sg13g2_tie* %d}]
set buffers [count {t:sg13g2_buf_*}]
set inverters [count {t:sg13g2_inv_*}]
set flops [count {t:sg13g2_*df*}]
set handle [open $reports/1_synth_cells.txt w]
puts $handle [format "%-34s %8d" "cells" $cells]
puts $handle [format "%-34s %8d" "buffers" $buffers]
puts $handle [format "%-34s %8d" "inverters" $inverters]
puts $handle [format "%-34s %8d" "cells without buffers, inverters" [expr {$cells - $buffers - $inverters}]]
puts $handle [format "%-34s %8d" "flops" $flops]
puts $handle [format "%-34s %8d" "clock gates" [count {t:sg13g2_slgcp_1}]]
puts $handle [format "%-34s %8d" "macros" [count {t:RM_IHPSG13_* t:dcmp_slice}]]
close $handle
puts [exec cat $reports/1_synth_cells.txt]
