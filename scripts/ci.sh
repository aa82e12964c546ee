#!/bin/bash
set -uo pipefail

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "-- $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "-- $name: FAILED"
    fi
}

expect_failure() {
    local name="$1"
    shift
    echo "== $name (must fail)"
    if "$@"; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "-- $name: passed on a bad input, FAILED"
    else
        passed=$((passed + 1))
        echo "-- $name: failed as it must"
    fi
}

step "bench, coverage and mutants" signoff run signoff/vwr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step "four-state reset simulation" make xsim-reset
step "four-state reset simulation fails without a reset" make xsim-reset-bad
step "tile flow to global placement" make tile-ci
step "tile early sign-off" signoff run signoff/vwr_tile.toml --early build/vwr_tile/ci/3_3_place_gp.odb --out build/signoff/ci_early_tile
step "top synthesis" make top-synth
step "clamp cells of the top netlist" make clamp-check
step "clamp check fails on a split clamp" make clamp-check-bad
step "top early sign-off" signoff run signoff/vwr_top.toml --early build/vwr_top/1_synth.v --out build/signoff/ci_early_top
step "isolation simulation of the top netlist" make xsim-iso
step "isolation simulation fails without a clamp" make xsim-iso-bad
step "tile floorplan check" make tile-check CHECK_DB=build/vwr_tile/ci/3_3_place_gp.odb
step "scan shift through the tile's chains" make scan-sim-tile \
    SCAN_SIM_TILE_DB=build/vwr_tile/ci/3_3_place_gp.odb SCAN_SIM_TILE_REPORT=build/vwr_tile/ci/reports/scan_chains.txt
step "scan shift fails on a cut chain" make scan-sim-bad \
    SCAN_SIM_TILE_DB=build/vwr_tile/ci/3_3_place_gp.odb SCAN_SIM_TILE_REPORT=build/vwr_tile/ci/reports/scan_chains.txt
expect_failure "tile floorplan check on a bad input" make tile-check-bad

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
