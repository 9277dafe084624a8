#!/bin/bash
# Flat timing of the top
set -u -o pipefail

TOP_NETLIST=${TOP_NETLIST:-build/dcmp_top/7_final.v}
TOP_SPEF=${TOP_SPEF:-build/dcmp_top/7_final.spef}
SLICE_NETLIST=${SLICE_NETLIST:-build/dcmp_slice/7_final.v}
SLICE_SPEF=${SLICE_SPEF:-build/dcmp_slice/7_final.spef}
FLAT_OUT=${FLAT_OUT:-build/flat_timing}
# Constraints: the top's hand-off SDC of each mode and corner
TOP_SDC_DIR=${TOP_SDC_DIR:-build/handoff/dcmp_top}
THREADS=${THREADS:-4}
SRAM=RM_IHPSG13_1P_512x64_c2_bm_bist

# Liberty views: the kit's, as the flow and sign-off read them
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
CELL_LIB_DIR=$KIT/sg13g2_stdcell/lib
SRAM_LIB_DIR=$KIT/sg13g2_sram/lib

# Views of each corner
declare -A cell_lib=([slow]=sg13g2_stdcell_slow_1p08V_125C [fast]=sg13g2_stdcell_fast_1p32V_m40C)
declare -A sram_lib=([slow]=${SRAM}_slow_1p08V_125C [fast]=${SRAM}_fast_1p32V_m55C)

# Check the inputs
missing=0
for file in "$TOP_NETLIST" "$TOP_SPEF" "$SLICE_NETLIST" "$SLICE_SPEF"; do
    if [ ! -s "$file" ]; then
        echo "flat: FAIL missing input $file"
        missing=1
    fi
done
for corner in slow fast; do
    for file in "$CELL_LIB_DIR/${cell_lib[$corner]}.lib" "$SRAM_LIB_DIR/${sram_lib[$corner]}.lib" \
        "$TOP_SDC_DIR/dcmp_top.func.$corner.sdc" "$TOP_SDC_DIR/dcmp_top.shift.$corner.sdc" "$TOP_SDC_DIR/dcmp_top.bist.$corner.sdc"; do
        if [ ! -s "$file" ]; then
            echo "flat: FAIL missing input $file"
            missing=1
        fi
    done
done
if [ $missing -ne 0 ]; then
    exit 1
fi
mkdir -p "$FLAT_OUT/parasitics" "$FLAT_OUT/logs"
rm -f "$FLAT_OUT"/*.txt

# Corner views and capacitance factors
# The flow extracts one nominal SPEF a level, and sign-off takes max and min RC
# as its capacitance times 1.12 and 0.88.
declare -A factor=([slow]=1.12 [fast]=0.88)

# Time each mode at each corner, one corner a session
status=0
for corner in slow fast; do
    echo "flat: scaling parasitics for $corner"
    top_spef=$FLAT_OUT/parasitics/dcmp_top_$corner.spef
    slice_spef=$FLAT_OUT/parasitics/dcmp_slice_$corner.spef
    if ! python3 flow/scale_spef.py "$TOP_SPEF" "$top_spef" "${factor[$corner]}" ||
        ! python3 flow/scale_spef.py "$SLICE_SPEF" "$slice_spef" "${factor[$corner]}"; then
        echo "flat: FAIL $corner parasitics" | tee -a "$FLAT_OUT/summary.txt"
        status=1
        continue
    fi

    for mode in func shift bist; do
        echo "flat: timing $mode at $corner"
        log=$FLAT_OUT/logs/${mode}_$corner.log
        MODE=$mode CORNER=$corner REPORTS=$FLAT_OUT SDC=$TOP_SDC_DIR/dcmp_top.$mode.$corner.sdc \
            CELL_LIB=$CELL_LIB_DIR/${cell_lib[$corner]}.lib \
            SRAM_LIB=$SRAM_LIB_DIR/${sram_lib[$corner]}.lib \
            TOP_NETLIST=$TOP_NETLIST SLICE_NETLIST=$SLICE_NETLIST TOP_SPEF=$top_spef SLICE_SPEF=$slice_spef \
            sta -no_splash -threads "$THREADS" -exit flow/flat_timing.tcl > "$log" 2>&1
        result=$?
        summary=$FLAT_OUT/${mode}_$corner.summary.txt
        if ! grep "^flat: FAIL" "$log" && [ ! -s "$summary" ]; then
            tail -n 5 "$log"
        fi
        if [ -s "$summary" ]; then
            cat "$summary" >> "$FLAT_OUT/summary.txt"
        else
            echo "$mode $corner  no result, see $log" >> "$FLAT_OUT/summary.txt"
            if [ $result -eq 0 ]; then
                result=1
            fi
        fi
        if [ $result -ne 0 ]; then
            status=1
        fi

        # Stop at inputs that cannot be read, since every session reads the same
        if [ $result -eq 2 ]; then
            break 2
        fi
    done
done

# Summary of every mode and corner
echo "flat: summary (slack in ns), written to $FLAT_OUT/summary.txt"
cat "$FLAT_OUT/summary.txt"
if [ $status -ne 0 ]; then
    echo "flat: FAIL"
else
    echo "flat: pass"
fi
exit $status
