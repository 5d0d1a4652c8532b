#!/usr/bin/env bash
# landing checks: each step passes or fails on its own, and the summary
# line counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (build/ci/$name.log)"
        tail -n 30 "build/ci/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# models
step model_cells python3 model/test_cells.py
step model_playout python3 model/test_playout.py

# partition: bench, coverage and mutants on the RTL
step link_bench signoff run signoff/psw_link.toml --only lock,design,bench,coverage,mutants --out build/ci/link_bench

# top: bench, coverage and mutants on the RTL
step top_bench signoff run signoff/psw_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_bench

# four-state simulation of the RTL of both levels from reset: no control
# output and no register read unknown; and with a reset left out it fails
step four_state make four-state
step four_state_faults make test-four-state

# partition flow through placement, its constraints and floorplan checks
step link_flow make ci-link
step floorplan_check_faults make test-check-floorplan

# top constraints on the synthesized netlist
step top_early make link-views ci-top LINK_VIEW_SOURCE=build/psw_link/4_place.odb LINK_VIEW_SPEF=

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
