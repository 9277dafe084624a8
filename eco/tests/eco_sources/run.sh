#!/bin/bash
# ECO source step on bad patches
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${ECO_SOURCES_OUT:-build/eco_sources}
mkdir -p "$out"

passed=0
failed=0
for case in touches_slice does_not_apply; do
    echo "eco sources test: $case"
    if bash flow/eco_sources.sh "tests/cases/eco_sources/$case.patch" "$out/$case" > "$out/$case.log" 2>&1; then
        echo "eco sources test: $case was taken, and must be refused"
        failed=$((failed + 1))
    else
        tail -n 1 "$out/$case.log"
        passed=$((passed + 1))
    fi
done

# The project's own patch must apply
echo "eco sources test: eco/line_depth.patch"
if bash flow/eco_sources.sh eco/line_depth.patch "$out/line_depth" > "$out/line_depth.log" 2>&1; then
    tail -n 1 "$out/line_depth.log"
    passed=$((passed + 1))
else
    tail -n 3 "$out/line_depth.log"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
