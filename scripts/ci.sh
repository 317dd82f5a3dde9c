#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
out=build/ci
mkdir -p "$out"

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log"
    fi
}

# Check a sign-off verdict: a run must end on a verdict other than FAIL or ERROR
verdict() {
    local log=$1
    shift
    "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log" && [ "$status" -eq 0 ]
}

step lock signoff lock
step model python3 model/hsd_model.py
step top_function verdict "$out/top_function.verdict" \
    signoff run signoff/hsd_top.toml --only lock,design,bench,mutants --out "$out/top_function"
step slice_design verdict "$out/slice_design.verdict" \
    signoff run signoff/hsd_slice.toml --only lock,design --out "$out/slice_design"
step slice_flow make ci-slice
step slice_early verdict "$out/slice_early.verdict" \
    signoff run signoff/hsd_slice.toml --early build/hsd_slice/global_place.odb --out "$out/slice_early"
step top_synth make synth-top
step top_early verdict "$out/top_early.verdict" \
    signoff run signoff/hsd_top.toml --early build/hsd_top/synth.v --out "$out/top_early"
step own_checks make check-scripts check-channels-bad

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
