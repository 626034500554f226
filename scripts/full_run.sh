#!/usr/bin/env bash
# Usage: scripts/full_run.sh [--top] (make signoff)
#
# A whole rebuild of both levels to GDS with every ECO stage, the sign-off command at each level
# with --record, the hand-off views and the project's own checks on the final netlists.
# Steps that need nothing from each other run side by side in lanes, sized so that the machine's
# 15 cores and 47 GB are not oversubscribed:
#   after the tile's ECO: the top flow (12 threads, up to 23 GB) beside the tile's sign-off
#     (3 cores) and the tile's own checks;
#   after the top's ECO: the top's sign-off (5 cores, up to 20 GB) beside two lanes of checks,
#     idle power (10 GB) and the top's scan shift in one, flat timing (one 13 GB session at a time),
#     the views and the rest in the other; the views check runs last, since it compares with the
#     top's sign-off record.
# With --top the tile's sign-off and checks are left out, for a top rebuilt on a tile whose
# results stand.
# Every step writes its verdict to build/full_run/logs/results; the summary counts them all.
set -u
cd "$(dirname "$0")/.."
top_only=0
[ "${1:-}" = "--top" ] && top_only=1

logs=build/full_run/logs
rm -rf "$logs"
mkdir -p "$logs"
results=$logs/results
: > "$results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name" >> "$results"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

verdict() {
  grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" "$1" | tail -n 1
}

echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . ':!runs' ':!README.md' || echo ' with uncommitted changes')$([ "$top_only" = 1 ] && echo ', top only')"

# BENCH VECTORS, which the sign-off configurations name
step vectors make --no-print-directory vectors

# TILE
step tile-eco make --no-print-directory tile-eco

tile_lane() {
  step signoff-tile signoff run signoff/dpd_tile.toml -j 3 --record --out build/signoff/dpd_tile
  verdict "$logs/signoff-tile.log"
  step four-state scripts/four_state.sh
  step four-state-selftest scripts/four_state.sh --selftest
  step random-start tests/random_start/run.sh
  step check-floorplan make --no-print-directory check-floorplan
  step check-floorplan-selftest make --no-print-directory check-floorplan-selftest
  step scan-shift-tile scripts/scan_shift.sh tile
  step scan-shift-selftest scripts/scan_shift.sh --selftest tile
  step vt-mix-tile env VT_ODB=build/dpd_tile/results/asap7/dpd_tile/base/7_eco.odb \
    openroad -exit -no_init -no_splash -threads 2 scripts/vt_mix.tcl
}
tile_pid=
if [ "$top_only" = 0 ]; then
  tile_lane &
  tile_pid=$!
fi

# TOP
step top-eco make --no-print-directory top-eco-flat
[ -n "$tile_pid" ] && wait "$tile_pid"

power_lane() {
  step idle-power scripts/idle_power.sh
  step idle-power-selftest scripts/idle_power.sh --selftest
  step scan-shift-top scripts/scan_shift.sh top
}
power_lane &
power_pid=$!

checks_lane() {
  step flat-timing env FLAT_PARALLEL=1 scripts/flat_timing.sh
  step flat-timing-selftest env FLAT_PARALLEL=1 scripts/flat_timing.sh --selftest
  step views make --no-print-directory views
  step views-selftest make --no-print-directory views-selftest
  step check-floorplan-top make --no-print-directory check-floorplan-top
  step vt-mix-top env VT_ODB=build/dpd_top/main/results/asap7/dpd_top/base/10_eco_flat.odb \
    openroad -exit -no_init -no_splash -threads 2 scripts/vt_mix.tcl
}
checks_lane &
checks_pid=$!
step signoff-top signoff run signoff/dpd_top.toml -j 5 --record --out build/signoff/dpd_top
verdict "$logs/signoff-top.log"
wait "$checks_pid" "$power_pid"

# The views check compares the views with the top's sign-off record, so it runs last.
step views-check make --no-print-directory views-check
step views-check-selftest make --no-print-directory views-check-selftest

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
failures=$(grep '^FAIL' "$results" | cut -d' ' -f2 | paste -sd' ')
echo "$passed passed, $failed failed${failures:+: $failures}"
[ "$failed" -eq 0 ]
