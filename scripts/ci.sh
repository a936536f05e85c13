#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

cores=${CI_CORES:-$(nproc)}
bench_cores=$(( cores >= 8 ? 4 : 1 ))
flow_cores=$(( cores > 2 * bench_cores ? cores - 2 * bench_cores : 1 ))
config=signoff/melkweg_wc.toml
eco_config=signoff/melkweg_wc_zero_counters.toml
d16_config=signoff/melkweg_wc_d16.toml
placed=build/melkweg_wc/placed.odb
mkdir -p build/ci
passed=0
failed=0

record() {
    if [ "$2" -eq 0 ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1 (exit $2)"
        failed=$((failed + 1))
    fi
}

step() {
    local name=$1
    shift
    echo "== $name: $*"
    "$@"
    record "$name" $?
}

# lock, design, bench, coverage and mutants run beside the flow
echo "== signoff sources: log in build/ci/signoff-sources.log"
signoff run $config -j $bench_cores --only lock,design,bench,coverage,mutants --out build/signoff-ci > build/ci/signoff-sources.log 2>&1 &
sources=$!

# the counter-zero ECO's configuration: design, bench and mutants on the patched RTL and bench
step eco-sources make eco-zero-counters-bench
echo "== signoff sources of the ECO: log in build/ci/signoff-eco-sources.log"
signoff run $eco_config -j $bench_cores --only design,bench,mutants --out build/signoff-ci-eco > build/ci/signoff-eco-sources.log 2>&1 &
eco_sources=$!

# the 16-drive derivative: lock, design, bench, coverage and mutants on its own RTL and bench copies
step d16-sources make d16-bench
echo "== signoff sources of the derivative: log in build/ci/signoff-d16-sources.log"
signoff run $d16_config -j $bench_cores --only lock,design,bench,coverage,mutants --out build/signoff-ci-d16 > build/ci/signoff-d16-sources.log 2>&1 &
d16_sources=$!

step four-state bash scripts/four_state.sh
step four-state-eco bash scripts/four_state.sh rtl/lite_regs.sv=build/melkweg_wc_zero_counters/rtl/lite_regs.sv
step four-state-d16 env DESIGN=melkweg_wc_d16 DESIGN_JSON=build/melkweg_wc_d16/design.json bash scripts/four_state.sh

# flow through global placement, then its constraints, taps, floorplan and scan
echo "== flow: make ci-flow CORES=$flow_cores"
make ci-flow CORES=$flow_cores
flow_status=$?
record flow $flow_status
if [ $flow_status -eq 0 ]; then
    step signoff-early signoff run $config -j $cores --early $placed --out build/signoff-early
    # the same CORES as the flow, because the stage hashes hold the thread count and make would redo them
    step floorplan-scan make floorplan-check CORES=$flow_cores
else
    echo "the flow failed, so the early run and the floorplan check count as failed"
    record signoff-early 1
    record floorplan-scan 1
fi

wait $sources
status=$?
cat build/ci/signoff-sources.log
record signoff-sources $status

wait $eco_sources
status=$?
cat build/ci/signoff-eco-sources.log
record signoff-eco-sources $status

wait $d16_sources
status=$?
cat build/ci/signoff-d16-sources.log
record signoff-d16-sources $status

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
