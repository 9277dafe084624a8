#!/usr/bin/env bash
# Power grid analysis at the sizing margin
set -euo pipefail
cd "$(dirname "$0")/../.."

SLICE_DIR=${SLICE_DIR:-build/dcmp_slice}
TOP_DIR=${TOP_DIR:-build/dcmp_top}
TOP_BENCH=${TOP_BENCH:-tb/dcmp_top_tb.sv}
GRID_OUT=${GRID_OUT:-build/grid}
GRID_SIM=${GRID_SIM:-$GRID_OUT/sim}
GRID_POWER_SCALE=${GRID_POWER_SCALE:-1.25}
GRID_STAGES=${GRID_STAGES:-"sim power ir report"}
THREADS=${THREADS:-4}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM_MODELS="$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
WORKLOADS="maxtoggle mbist"
SLICES="g_slice[0].u_slice g_slice[1].u_slice g_slice[2].u_slice g_slice[3].u_slice"
mkdir -p "$GRID_OUT" "$GRID_SIM"
trap 'echo "grid: a step failed"; echo "GRID FAIL"' ERR

stage() { [[ " $GRID_STAGES " == *" $1 "* ]]; }
label() { echo "$1" | sed -E 's/[^A-Za-z0-9]+/_/g; s/_+$//'; }
for file in "$SLICE_DIR"/7_final.{v,odb,spef} "$TOP_DIR"/7_final.{v,odb,spef} "$SLICE_DIR/views/dcmp_slice_typ.lib"; do
    [ -f "$file" ] || { echo "grid: missing $file"; echo "GRID FAIL"; exit 1; }
done

# Simulate both sizing workloads on the final netlists
if stage sim; then
    # Write the cell models and the top's counters, keeping files that did not change
    echo "grid: cell models and top counters"
    python3 tests/grid/cell_models.py "$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$GRID_SIM/cells.v.new" \
        "$TOP_DIR/7_final.v" "$SLICE_DIR/7_final.v"
    python3 tests/grid/probes.py "$TOP_DIR/7_final.v" dcmp_top_tb.dut "$GRID_SIM/grid_probes.sv.new" "$GRID_SIM/grid_probes.map"

    # Keep the testbench and the counters out of the trace, because Verilator
    # stops with an internal error when it traces the testbench
    printf '`verilator_config\ntracing_off -file "*/dcmp_top_tb.sv"\ntracing_off -file "*/grid_window.sv"\ntracing_off -file "*/grid_probes.sv"\n' \
        > "$GRID_SIM/trace.vlt.new"
    for file in cells.v grid_probes.sv trace.vlt; do
        cmp -s "$GRID_SIM/$file.new" "$GRID_SIM/$file" && rm "$GRID_SIM/$file.new" || mv "$GRID_SIM/$file.new" "$GRID_SIM/$file"
    done
    sources="$GRID_SIM/trace.vlt $GRID_SIM/cells.v tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_dllrq_1.sv $SRAM_MODELS $SLICE_DIR/7_final.v \
        $TOP_DIR/7_final.v $TOP_BENCH tests/grid/grid_window.sv $GRID_SIM/grid_probes.sv"
    if [ -x "$GRID_SIM/obj/grid_sim" ] && [ -z "$(find $sources -newer "$GRID_SIM/obj/grid_sim")" ]; then
        echo "grid: simulation is up to date"
    else
        echo "grid: building the netlist simulation (several minutes)"
        rm -rf "$GRID_SIM/obj"
        verilator --binary --timing -DFUNCTIONAL --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-MULTITOP -j "$THREADS" --Mdir "$GRID_SIM/obj" -o grid_sim $sources > "$GRID_SIM/build.log" 2>&1 || {
            grep -m5 "%Error" "$GRID_SIM/build.log"; echo "grid: simulation build failed"; echo "GRID FAIL"; exit 1; }
    fi
    for workload in $WORKLOADS; do
        window=$([ "$workload" = mbist ] && echo bist || echo traffic)
        echo "grid: simulating $workload"
        "$GRID_SIM/obj/grid_sim" +test=$workload +window=$window +saif="$GRID_SIM/$workload.saif" \
            +counts="$GRID_SIM/$workload.counts" > "$GRID_SIM/$workload.log" 2>&1 || true
        grep "grid:" "$GRID_SIM/$workload.log"
        if grep -q "^ERROR" "$GRID_SIM/$workload.log" || ! grep -q "window closes" "$GRID_SIM/$workload.log"; then
            grep -m5 "^ERROR" "$GRID_SIM/$workload.log" || true
            echo "grid: $workload did not run cleanly on the netlists"; echo "GRID FAIL"; exit 1
        fi
        mkdir -p "$GRID_SIM/$workload"
        scopes=""
        for slice in $SLICES; do
            scopes="$scopes dcmp_top_tb/dut/$slice"
        done
        python3 tests/grid/activity.py saif "$GRID_SIM/$workload.saif" "$GRID_SIM/$workload.log" "$GRID_SIM/$workload" $scopes
        python3 tests/grid/activity.py counts "$GRID_SIM/$workload.counts" "$GRID_SIM/grid_probes.map" \
            "$GRID_SIM/$workload/dcmp_top.activity"
    done
fi

# Power of every level and workload at the typical corner
if stage power; then
    rm -f "$GRID_OUT/power.txt"
    for workload in $WORKLOADS; do
        mode=$([ "$workload" = mbist ] && echo bist || echo func)
        activities=""
        for slice in $SLICES; do
            activities="$activities $slice $GRID_SIM/$workload/$(label "$slice").activity"
        done
        echo "grid: power of dcmp_slice in $workload"
        LEVEL=dcmp_slice GRID_OUT=$GRID_OUT MACRO_LIBS="" ODB=$SLICE_DIR/7_final.odb SPEF=$SLICE_DIR/7_final.spef \
            WORKLOAD=$workload SDC=constraints/dcmp_slice.$mode.sdc ACTIVITIES="$activities" \
            openroad -no_splash -no_init -threads "$THREADS" -exit tests/grid/power.tcl > "$GRID_OUT/power_dcmp_slice_$workload.log" 2>&1
        grep "^grid:" "$GRID_OUT/power_dcmp_slice_$workload.log"
        echo "grid: power of dcmp_top in $workload"
        LEVEL=dcmp_top GRID_OUT=$GRID_OUT MACRO_LIBS="$SLICE_DIR/views/dcmp_slice_typ.lib" ODB=$TOP_DIR/7_final.odb \
            SPEF=$TOP_DIR/7_final.spef WORKLOAD=$workload SDC=constraints/dcmp_top.$mode.sdc \
            ACTIVITIES="dcmp_top $GRID_SIM/$workload/dcmp_top.activity" \
            openroad -no_splash -no_init -threads "$THREADS" -exit tests/grid/power.tcl > "$GRID_OUT/power_dcmp_top_$workload.log" 2>&1
        grep "^grid:" "$GRID_OUT/power_dcmp_top_$workload.log"
    done
fi

# Peak workload, and its heaviest slice
read -r peak heaviest < <(awk '
    { own[$3] += $6 - $16; if ($2 == "dcmp_slice") slice[$3 " " $4] = $6 }
    END {
        for (w in own) if (own[w] > best) { best = own[w]; peak = w }
        for (key in slice) { split(key, part, " "); if (part[1] == peak && slice[key] > most) { most = slice[key]; name = part[2] } }
        print peak, name
    }' "$GRID_OUT/power.txt")
[ -n "$peak" ] && [ -n "$heaviest" ] || { echo "grid: no power figures in $GRID_OUT/power.txt"; echo "GRID FAIL"; exit 1; }
echo "grid: peak workload $peak, heaviest slice $heaviest"

# IR drop and grid currents, the top first because it places the slices' feeds
if stage ir; then
    rm -f "$GRID_OUT/ir.txt"
    awk -v peak="$peak" '$2 == "dcmp_slice" && $3 == peak { printf "%s\t%.9g\n", $4, $6 / 1000 }' "$GRID_OUT/power.txt" \
        > "$GRID_OUT/slice_powers.tsv"
    echo "grid: IR drop of dcmp_top"
    LEVEL=dcmp_top GRID_OUT=$GRID_OUT ODB=$TOP_DIR/7_final.odb POWER_SCALE=$GRID_POWER_SCALE \
        POWER_TABLES="$GRID_OUT/power_dcmp_top_${peak}_dcmp_top.tsv $GRID_OUT/slice_powers.tsv" \
        openroad -no_splash -no_init -threads "$THREADS" -exit tests/grid/ir.tcl > "$GRID_OUT/ir_dcmp_top.log" 2>&1 || {
        tail -5 "$GRID_OUT/ir_dcmp_top.log"; echo "GRID FAIL"; exit 1; }
    grep "^grid:" "$GRID_OUT/ir_dcmp_top.log"
    echo "grid: IR drop of dcmp_slice with the activity of $heaviest"
    feeds=$GRID_OUT/feeds_$(label "$heaviest")
    LEVEL=dcmp_slice GRID_OUT=$GRID_OUT ODB=$SLICE_DIR/7_final.odb POWER_SCALE=$GRID_POWER_SCALE \
        POWER_TABLES="$GRID_OUT/power_dcmp_slice_${peak}_$(label "$heaviest").tsv" \
        SLICE_FEEDS_VDD=${feeds}_VDD.vsrc SLICE_FEEDS_VSS=${feeds}_VSS.vsrc \
        openroad -no_splash -no_init -threads "$THREADS" -exit tests/grid/ir.tcl > "$GRID_OUT/ir_dcmp_slice.log" 2>&1 || {
        tail -5 "$GRID_OUT/ir_dcmp_slice.log"; echo "GRID FAIL"; exit 1; }
    grep "^grid:" "$GRID_OUT/ir_dcmp_slice.log"
fi

# Judge the figures and write the report
python3 tests/grid/report.py "$GRID_OUT" "$KIT/sg13g2_stdcell/lef/sg13g2_tech.lef" "$GRID_OUT/report.txt" "$GRID_POWER_SCALE" || exit 1
