#!/bin/sh
# FIFO_OVERFLOW saturation run of dcmp_top in Verilator

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LONG_COUNTER_OUT:-$root/build/long_counter}
rtl=${LONG_COUNTER_RTL:-rtl}
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
cd "$root" || exit 1

# Fail when the run cannot be built or ends without a verdict
give_up() {
    echo "long_counter: $1"
    echo "0 passed, 1 failed"
    exit 1
}

[ -f "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" ] || give_up "no SRAM model under $sram (is PDK_ROOT set?)"
[ -f tests/cases/long_counter/frame.hex ] || give_up "no tests/cases/long_counter/frame.hex (run model/make_cases.py)"

# Build the RTL with the kit's SRAM model and the clock gate model
echo "long_counter: building dcmp_top from $rtl in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --Mdir "$out/obj" --top-module long_counter_tb -o long_counter \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_dllrq_1.sv "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv \
    tests/long_counter/long_counter_tb.sv > "$out/build.log" 2>&1 || give_up "build failed, see $out/build.log"

# Run until the counter has held 0xFFFF for 16 reads
echo "long_counter: simulating about 4 ms of link traffic"
start=$(date +%s)
"$out/obj/long_counter" "$@" > "$out/run.log" 2>&1
grep -v "^- " "$out/run.log"
echo "long_counter: took $(($(date +%s) - start)) s"
grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "^BENCH FAIL" "$out/run.log" || { echo "0 passed, 1 failed"; exit 1; }
echo "1 passed, 0 failed"
