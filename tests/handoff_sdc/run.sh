#!/bin/bash
# Hand-off SDC check on a clean and a bad file
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${HANDOFF_SDC_OUT:-$root/build/handoff_sdc}
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell
cases=$root/tests/cases/handoff_sdc
cd "$root" || exit 1
export TMPDIR=${TMPDIR:-/tmp}

# Give up with one failed check when the test cannot run
give_up() {
    echo "handoff sdc test: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# Check the tools and the kit
command -v openroad > /dev/null || give_up "openroad is not on PATH"
cell_lib=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for file in "$kit/lef/sg13g2_tech.lef" "$kit/lef/sg13g2_stdcell.lef" "$cell_lib"; do
    [ -f "$file" ] || give_up "no $file (is PDK_ROOT set?)"
done

# Make a work folder of this run
mkdir -p "$out"
work=$(mktemp -d "$out/run.XXXXXX") || give_up "cannot make a folder under $out"
echo "handoff sdc test: working in $work"

# Build the database of the two-cell design
echo "handoff sdc test: database of $cases/port_register.v"
TECH_LEF=$kit/lef/sg13g2_tech.lef CELL_LEF=$kit/lef/sg13g2_stdcell.lef CELL_LIB=$cell_lib \
    NETLIST=$cases/port_register.v CHECKPOINT=$work/port_register.odb \
    openroad -exit -no_splash -threads 1 tests/handoff_sdc/make_db.tcl > "$work/make_db.log" 2>&1 ||
    give_up "the database was not written, see $work/make_db.log"

# Run one role of the hand-off script on a target file
handoff_sdc() {
    local role=$1 target=$2 log=$3
    DESIGN=port_register MODE=func CORNER=slow CHECKPOINT=$work/port_register.odb SPEF=$cases/port_register.spef \
        SOURCE_SDC=$cases/port_register.sdc TARGET=$target FACTS=$work/port_register.facts CORNER_LIBS=$cell_lib \
        NUM_THREADS=1 ROLE=$role timeout 30 openroad -exit -no_splash -threads 1 flow/write_handoff_sdc.tcl > "$log" 2>&1
}

# Write the clean file and its slacks
echo "handoff sdc test: writing $work/clean.sdc"
handoff_sdc write "$work/clean.sdc" "$work/write.log" || give_up "the write failed, see $work/write.log"
grep -h "^handoff:" "$work/write.log"
passed=0
failed=0

# Check the clean file, which must pass
echo "handoff sdc test: clean case"
if handoff_sdc check "$work/clean.sdc" "$work/clean.log"; then
    grep -h "^handoff: .*times" "$work/clean.log"
    echo "handoff sdc test: pass clean case"
    passed=$((passed + 1))
else
    tail -n 5 "$work/clean.log"
    echo "handoff sdc test: FAIL clean case was refused, see $work/clean.log"
    failed=$((failed + 1))
fi

# Check the clean file with a missing port added, which must fail on its warning
echo "handoff sdc test: missing port case"
cp "$work/clean.sdc" "$work/missing_port.sdc"
echo "set_input_delay 1.0 -clock c [get_ports nothing_here]" >> "$work/missing_port.sdc"
if handoff_sdc check "$work/missing_port.sdc" "$work/missing_port.log"; then
    grep -h "^handoff: .*times" "$work/missing_port.log"
    echo "handoff sdc test: FAIL missing port case was taken, see $work/missing_port.log"
    failed=$((failed + 1))
elif grep -q "FLW-0041.*nothing_here" "$work/missing_port.log"; then
    grep -h "^\[ERROR FLW-0041\]" "$work/missing_port.log"
    echo "handoff sdc test: pass missing port case"
    passed=$((passed + 1))
else
    tail -n 5 "$work/missing_port.log"
    echo "handoff sdc test: FAIL missing port case failed without naming the port, see $work/missing_port.log"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || exit 1

# Remove the work folder of a passing run
rm -rf "$work"
