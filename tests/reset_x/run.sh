#!/bin/sh
# Four-state reset simulation of dcmp_top in Icarus

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RESET_X_OUT:-$root/build/reset_x}
rtl=${RESET_X_RTL:-rtl}
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
cd "$root" || exit 1

# Give up with one failed check when the simulation cannot run
give_up() {
    echo "reset_x: $1"
    echo "0 passed, 1 failed"
    exit 1
}

[ -f "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" ] || give_up "no SRAM model under $sram (is PDK_ROOT set?)"

# Compile the RTL with the kit's SRAM model and the clock gate model
echo "reset_x: compiling dcmp_top from $rtl in $out"
iverilog -g2012 -DFUNCTIONAL -s dcmp_reset_x_tb -o "$out/reset_x.vvp" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_dllrq_1.sv "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv tests/reset_x/dcmp_reset_x_tb.sv \
    > "$out/compile.log" 2>&1
status=$?
grep -v "constant selects in always_\* processes" "$out/compile.log"
[ $status -eq 0 ] || give_up "compile failed, see $out/compile.log"
echo "reset_x: $(grep -c "constant selects in always_\* processes" "$out/compile.log") notes on always_* sensitivity left in compile.log"

# Run and keep the verdict line for the end
echo "reset_x: simulating"
vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1
grep -v "passed, .* failed$" "$out/run.log"
summary=$(grep "^[0-9]* passed, [0-9]* failed$" "$out/run.log" | tail -1)
[ -n "$summary" ] || give_up "the simulation ended without a verdict, see $out/run.log"
echo "$summary"
case "$summary" in
    *" 0 failed") exit 0 ;;
    *) exit 1 ;;
esac
