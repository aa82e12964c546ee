#!/bin/bash
# Builds both levels to GDS and runs sign-off and the project's own checks.
# Every step runs even after a failure, and the summary lists each outcome.
# The top's synthesis runs beside the tile's layout. Once the tile's views
# are written, the tile's sign-off and own checks run beside the top's
# layout, and the top's own checks beside its sign-off, each group in its
# own log. Since a stage runs again only when its sources change, the
# command can go on in a later session over a kept build folder.
set -uo pipefail

out=build/make_signoff
rm -rf "$out"
mkdir -p "$out"

# $1 name, then the command; appends "passed NAME" or "FAILED NAME" to the
# group's status file $status
step() {
    local name="$1"
    shift
    echo "== $name ($(date -u +%H:%M))"
    if "$@"; then
        echo "passed $name" >> "$status"
        echo "-- $name: passed"
    else
        echo "FAILED $name" >> "$status"
        echo "-- $name: FAILED"
    fi
}

tile_group() {
    step "tile sign-off" signoff run signoff/vwr_tile.toml -j 4 --out build/signoff/vwr_tile
    step "scan shift, tile" make scan-sim-tile SCAN_SIM_TILE_DB=build/vwr_tile/final.odb
    step "tile floorplan, pins, chains and SLVT share" env CHECK_UTILIZATION_MAX=0.65 make tile-check CHECK_DB=build/vwr_tile/final.odb
}

top_layout_group() {
    step "top to GDS" make top-gds
}

top_signoff_group() {
    # the top's levels check reads the tile's run, so this follows it
    step "top sign-off" signoff run signoff/vwr_top.toml -j 11 --out build/signoff/vwr_top
}

top_group() {
    step "scan shift, top" make scan-sim-top SCAN_SIM_TILE_DB=build/vwr_tile/final.odb SCAN_SIM_TOP_DB=build/vwr_top/final.odb
    step "four-state reset" make xsim-reset
    step "isolation of the final top netlist" make xsim-iso XSIM_NETLIST=build/vwr_top/final.v
    step "clamp cells of the final top netlist" make clamp-check CLAMP_CHECK_NETLIST=build/vwr_top/final.v
    step "flat timing" make flat-timing
    # the tile's map is fed where the top's grid reaches the tile, so it
    # waits for the top
    step "IR maps, tile" make ir-tile IR_TILE_DB=build/vwr_tile/final.odb IR_FEED_DB=build/vwr_top/final.odb
    step "IR maps, top" make ir-top IR_TOP_DB=build/vwr_top/final.odb
}

# the tile's synthesis first writes the stamps of the scripts that both
# levels' synthesis reads, so that the two makes don't write them at once
status=$out/layout.status
step "tile synthesis" make tile-synth
status=$out/top_synth.status
step "top synthesis" make top-synth > "$out/top_synth.log" 2>&1 &
top_synth_pid=$!
status=$out/layout.status
step "tile to GDS" make tile-gds
step "tile views from the routed tile" make -j 4 views
wait "$top_synth_pid"
cat "$out/top_synth.log"

status=$out/tile.status
tile_group > "$out/tile.log" 2>&1 &
tile_pid=$!
status=$out/top_layout.status
top_layout_group 2>&1 | tee "$out/top_layout.log"
wait "$tile_pid"
cat "$out/tile.log"

status=$out/top_signoff.status
top_signoff_group > "$out/top_signoff.log" 2>&1 &
top_signoff_pid=$!
status=$out/top.status
top_group
wait "$top_signoff_pid"
cat "$out/top_signoff.log"

cat "$out"/*.status > "$out/summary.txt"
grep '^FAILED' "$out/summary.txt" | sed 's/^FAILED/failed:/'
passed=$(grep -c '^passed' "$out/summary.txt")
failed=$(grep -c '^FAILED' "$out/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
