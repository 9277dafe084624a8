#!/bin/bash
# Rebuild test of the Makefile
# Runs the Makefile on a copy of the checkout with stand-in tools (bin/), which
# write each stage's output at once and log each call, and checks which stages
# each scenario redoes: a stage is redone when the content of its inputs
# changes or a stage before it was redone, and never for a date alone.
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${MAKE_REBUILD_OUT:-$root/build/make_rebuild}
makefile=${MAKE_REBUILD_MAKEFILE:-$root/Makefile}
rm -rf "$work"
mkdir -p "$work/copy"
cd "$root" || exit 1
cp -r flow constraints rtl "$work/copy/"
cp "$makefile" "$work/copy/Makefile"
# The test runs its own make, whatever make called it
unset MAKEFLAGS MAKELEVEL MFLAGS
export PATH=$root/tests/make_rebuild/bin:$PATH
export CALLS=$work/calls.log
export PDK_ROOT=${PDK_ROOT:-/opt/pdk} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=$work/build
passed=0
failed=0

# Run make on the copy and compare the calls with the expected ones, in any order
scenario() {
    local name=$1 expected=$2
    : > "$CALLS"
    sleep 1
    if ! make -C "$work/copy" -j2 BUILD="$build" top-gds > "$work/$name.log" 2>&1; then
        echo "make_rebuild: FAIL $name: make failed, see $work/$name.log"
        failed=$((failed + 1))
        return
    fi
    local got
    got=$(sed "s|$build/||; s|$work/copy/||" "$CALLS" | sort | tr '\n' ';')
    expected=$(printf '%s' "$expected" | tr ';' '\n' | sed '/^$/d' | sort | tr '\n' ';')
    if [ "$got" = "$expected" ]; then
        echo "make_rebuild: pass $name ($(wc -l < "$CALLS") tool calls)"
        passed=$((passed + 1))
    else
        echo "make_rebuild: FAIL $name"
        echo "  expected: $expected"
        echo "  got:      $got"
        failed=$((failed + 1))
    fi
}

stages() {
    local level=$1
    shift
    for stage in "$@"; do
        printf 'openroad %s %s;' "$level" "$stage"
    done
}
views="openroad dcmp_slice flow/write_views.tcl;openroad dcmp_slice flow/write_views.tcl;openroad dcmp_slice flow/write_views.tcl;"
gds="klayout dcmp_slice/7_final.gds;klayout dcmp_top/7_final.gds;"
slice_all=$(stages dcmp_slice flow/dcmp_slice/2_floorplan.tcl flow/dcmp_slice/3_pdn.tcl flow/4_1_global_place.tcl \
    flow/4_2_detail_place.tcl flow/5_cts.tcl flow/6_route.tcl flow/6_eco.tcl flow/6_clock_fix.tcl flow/6_drv_plan.tcl flow/6_drv.tcl flow/6_setup_plan.tcl flow/6_setup_eco.tcl flow/7_final.tcl)
top_all=$(stages dcmp_top flow/dcmp_top/2_floorplan.tcl flow/dcmp_top/3_pdn.tcl flow/4_1_global_place.tcl \
    flow/4_2_detail_place.tcl flow/5_cts.tcl flow/6_route.tcl flow/6_eco.tcl flow/6_clock_fix.tcl flow/6_drv_plan.tcl flow/6_drv.tcl flow/6_setup_plan.tcl flow/6_setup_eco.tcl flow/7_final.tcl)

# 1. From nothing: every stage of both levels once
scenario clean "yosys dcmp_slice;yosys dcmp_top;$slice_all$top_all$views$gds"

# 2. Again: nothing
scenario again ""

# 3. Every input's date moved, content kept: nothing
find "$work/copy" -type f -exec touch {} +
scenario dates ""

# 4. The slice's routed database written again: the slice's later stages, its
#    views with the same content, and both GDS; none of the top's stages
touch "$build/dcmp_slice/6_route.odb"
scenario slice_rerouted "$(stages dcmp_slice flow/6_eco.tcl flow/6_clock_fix.tcl flow/6_drv_plan.tcl flow/6_drv.tcl flow/6_setup_plan.tcl flow/6_setup_eco.tcl flow/7_final.tcl)$views$gds"

# 5. As 4, with the top's clock-fix database missing and its final stage's
#    inputs changed: the top's last two stages, not its floorplan
rm "$build/dcmp_top/6_fix.odb"
echo changed >> "$build/dcmp_top/stamps/7_final"
touch "$build/dcmp_slice/6_route.odb"
scenario top_fix_missing "$(stages dcmp_slice flow/6_eco.tcl flow/6_clock_fix.tcl flow/6_drv_plan.tcl flow/6_drv.tcl flow/6_setup_plan.tcl flow/6_setup_eco.tcl flow/7_final.tcl)$views$(stages dcmp_top flow/6_clock_fix.tcl flow/6_drv_plan.tcl flow/6_drv.tcl flow/6_setup_plan.tcl flow/6_setup_eco.tcl flow/7_final.tcl)$gds"

# 6. A script of both levels changed in content: both levels from that stage
echo "# changed" >> "$work/copy/flow/6_eco.tcl"
scenario eco_script "$(stages dcmp_slice flow/6_eco.tcl flow/6_clock_fix.tcl flow/6_drv_plan.tcl flow/6_drv.tcl flow/6_setup_plan.tcl flow/6_setup_eco.tcl flow/7_final.tcl)$views$(stages dcmp_top flow/6_eco.tcl flow/6_clock_fix.tcl flow/6_drv_plan.tcl flow/6_drv.tcl flow/6_setup_plan.tcl flow/6_setup_eco.tcl flow/7_final.tcl)$gds"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
