#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
steps=()
start_all=$SECONDS

# Run one step, keep its log and write its result
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name started"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "passed $((SECONDS - start))" > "$out/$name.result"
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo "FAILED $((SECONDS - start))" > "$out/$name.result"
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log"
    fi
}

# Run a step only when the one it needs has passed
after() {
    local needed=$1
    local name=$2
    shift 2
    if grep -q '^passed' "$out/$needed.result" 2>/dev/null; then
        step "$name" "$@"
    else
        echo "FAILED 0" > "$out/$name.result"
        echo "ci: $name FAILED, not run because $needed failed"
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

# Slice flow through global placement, in the background
steps+=(slice_flow slice_early)
{
    step slice_flow make ci-slice
    after slice_flow slice_early verdict "$out/slice_early.verdict" \
        signoff run signoff/hsd_slice.toml --early build/hsd_slice/global_place.odb --out "$out/slice_early"
} &
slice_job=$!

# Top synthesis and its early sign-off, in the background
steps+=(top_synth top_early)
{
    step top_synth make synth-top
    after top_synth top_early verdict "$out/top_early.verdict" \
        signoff run signoff/hsd_top.toml --early build/hsd_top/synth.v --out "$out/top_early"
} &
top_job=$!

# Function checks, the longest step, in the background
steps+=(top_function)
step top_function verdict "$out/top_function.verdict" \
    signoff run signoff/hsd_top.toml --only lock,design,bench,mutants,coverage --out "$out/top_function" &
function_job=$!

# Short checks in the foreground
steps+=(lock model slice_design own_checks)
step lock signoff lock
step model python3 model/hsd_model.py
step slice_design verdict "$out/slice_design.verdict" \
    signoff run signoff/hsd_slice.toml --only lock,design --out "$out/slice_design"
step own_checks make check-scripts check-channels-bad

# Wait for the background steps
wait "$slice_job" "$top_job" "$function_job"

# Count every step, a missing result as a failure
passed=0
failed=0
for name in "${steps[@]}"; do
    if grep -q '^passed' "$out/$name.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    result="FAILED, no result"
    seconds=0
    if [ -f "$out/$name.result" ]; then
        read -r result seconds < "$out/$name.result"
    fi
    echo "ci: $name $result in $seconds s"
done
echo "ci: $passed passed, $failed failed in $((SECONDS - start_all)) s"
[ "$failed" -eq 0 ]
