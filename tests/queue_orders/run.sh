#!/bin/sh
# Queue order run of dcmp_top in Verilator

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${QUEUE_ORDERS_OUT:-$root/build/queue_orders}
rtl=${QUEUE_ORDERS_RTL:-rtl}
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
cd "$root" || exit 1

# Fail when the run cannot be built or ends without a verdict
give_up() {
    echo "queue_orders: $1"
    echo "0 passed, 1 failed"
    exit 1
}

[ -f "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" ] || give_up "no SRAM model under $sram (is PDK_ROOT set?)"
[ -f tests/cases/top/queue_orders/link.hex ] || give_up "no tests/cases/top/queue_orders (run model/make_cases.py)"

# Build the top bench with the kit's SRAM model and the clock gate model
echo "queue_orders: building dcmp_top_tb from $rtl in $out"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --top-module dcmp_top_tb -o bench \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_dllrq_1.sv "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv \
    tb/dcmp_top_tb.sv > "$out/build.log" 2>&1 || give_up "build failed, see $out/build.log"

# Run the seven orders and report each at its QUEUE_DROP read
# Every missing segment is an error, so the bench's error limit is raised to see them all.
echo "queue_orders: simulating orders A, B, C1, C2, C3, D and E (about 45,000 link cycles)"
"$out/obj/bench" +verilator+seed+1 +test=queue_orders +error_limit=100000 +period_ns=8.51 2>&1 | tee "$out/run.log" | awk '
    function hex(text,    value, index_, digit) {
        value = 0
        for (index_ = 1; index_ <= length(text); index_++) {
            digit = index("0123456789abcdef", tolower(substr(text, index_, 1))) - 1
            value = value * 16 + digit
        }
        return value
    }
    BEGIN { orders = split("A B C1 C2 C3 D E", names, " "); order = 1; missing = 0; dropped = 0 }
    /is missing, [0-9]+ samples/ { match($0, /is missing, [0-9]+/); missing += substr($0, RSTART + 12, RLENGTH - 12) }
    / register read 14 QUEUE_DROP / && order <= orders {
        if (match($0, /gave [0-9a-f]+/))
            count = hex(substr($0, RSTART + 5, RLENGTH - 5))
        else if (match($0, /= [0-9a-f]+ as listed/))
            count = hex(substr($0, RSTART + 2, 8))
        else
            count = -1
        printf "queue_orders: order %s: QUEUE_DROP %d, %d samples missing\n", names[order], count, missing
        fflush()
        if (count != 0 || missing != 0)
            dropped++
        order++
        missing = 0
    }
    /^slice [0-3]: |^summary: |^BENCH / { print "queue_orders: " $0; fflush() }
    END {
        if (order <= orders) {
            print "queue_orders: the run ended before the QUEUE_DROP read of order " names[order]
            dropped++
        }
        exit dropped != 0
    }
'
status=$?
grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "^BENCH FAIL" "$out/run.log" && [ $status -eq 0 ] || {
    echo "queue_orders: frames are dropped or the bench failed, see $out/run.log"
    echo "0 passed, 1 failed"
    exit 1
}
echo "1 passed, 0 failed"
