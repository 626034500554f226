#!/usr/bin/env bash
# Usage: scripts/full_run.sh (make signoff)
set -u
cd "$(dirname "$0")/.."

logs=build/full_run/logs
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

verdict() {
  grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" "$1" | tail -n 1
}

# BENCH VECTORS, which the sign-off configurations name
step vectors make --no-print-directory vectors

# TILE
step tile-eco make --no-print-directory tile-eco
step signoff-tile signoff run signoff/dpd_tile.toml --out build/signoff/dpd_tile
verdict "$logs/signoff-tile.log"

# TOP
step top-eco make --no-print-directory top-eco-vt
step signoff-top signoff run signoff/dpd_top.toml --out build/signoff/dpd_top
verdict "$logs/signoff-top.log"

# HAND-OFF VIEWS
step views make --no-print-directory views
step views-check make --no-print-directory views-check
step views-check-selftest make --no-print-directory views-check-selftest

# OWN CHECKS
step four-state scripts/four_state.sh
step four-state-selftest scripts/four_state.sh --selftest
step random-start tests/random_start/run.sh
step check-floorplan make --no-print-directory check-floorplan
step check-floorplan-top make --no-print-directory check-floorplan-top
step check-floorplan-selftest make --no-print-directory check-floorplan-selftest
step scan-shift-tile scripts/scan_shift.sh tile
step scan-shift-selftest scripts/scan_shift.sh --selftest tile
step scan-shift-top scripts/scan_shift.sh top
step flat-timing scripts/flat_timing.sh
step flat-timing-selftest scripts/flat_timing.sh --selftest
step idle-power scripts/idle_power.sh
step idle-power-selftest scripts/idle_power.sh --selftest
step vt-mix-tile env VT_ODB=build/dpd_tile/results/asap7/dpd_tile/base/7_eco.odb \
  openroad -exit -no_init -no_splash -threads 2 scripts/vt_mix.tcl
step vt-mix-top env VT_ODB=build/dpd_top/main/results/asap7/dpd_top/base/9_eco_vt.odb \
  openroad -exit -no_init -no_splash -threads 2 scripts/vt_mix.tcl

echo "$passed passed, $failed failed${failures:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
