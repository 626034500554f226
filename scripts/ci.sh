#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"
# Each step appends its verdict here, from either lane.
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

# LAYOUT LANE
# The tile through global placement and its checks, then the top through placement, beside the
# function lane: neither needs anything from the other.
layout_lane() {
  step tile-gpl make --no-print-directory tile-gpl
  tile_results=build/dpd_tile/results/asap7/dpd_tile/base
  tile_libs=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib* | tr '\n' ' ')

  # A constraint that matches nothing is only a warning while the SDC is read.
  gate() {
    local log=$logs/tile-gate-openroad.log
    GATE_ODB=$tile_results/3_3_place_gp.odb GATE_SDC=constraints/dpd_tile.sdc GATE_LIBS="$tile_libs" \
      openroad -exit -no_init -no_splash -threads 4 scripts/check_flow_gate.tcl > "$log" 2>&1
    local status=$?
    GATE_ODB=$tile_results/2_floorplan.odb GATE_GRID=1 \
      openroad -exit -no_init -no_splash -threads 4 scripts/check_flow_gate.tcl >> "$log" 2>&1 || status=1
    cat "$log"
    if grep -E "WARNING STA-[0-9]+.*(not found|no match|matches nothing)" "$log"; then
      echo "FAIL constraints/matches: the SDC names an object that does not exist"
      return 1
    fi
    return $status
  }
  step tile-gate gate
  # The sign-off configurations name the bench vectors, which the function lane builds.
  while [ ! -f "$logs/vectors.done" ]; do sleep 5; done
  step tile-early make --no-print-directory tile-early TILE_EARLY_ODB=$tile_results/3_3_place_gp.odb
  vt_mix() {
    VT_ODB=$tile_results/3_3_place_gp.odb openroad -exit -no_init -no_splash -threads 2 scripts/vt_mix.tcl
  }
  # A negative limit fails on any database, so the failing branch is seen to work.
  vt_mix_selftest() {
    local output
    if output=$(VT_LIMIT_PCT=-1 VT_ODB=$tile_results/3_3_place_gp.odb openroad -exit -no_init -no_splash -threads 2 scripts/vt_mix.tcl 2>&1); then
      echo "$output"
      return 1
    fi
    echo "$output" | grep "^FAIL vt_mix: SLVT"
  }
  step vt-mix vt_mix
  step vt-mix-selftest vt_mix_selftest
  step check-floorplan make --no-print-directory check-floorplan
  step check-floorplan-selftest make --no-print-directory check-floorplan-selftest

  # The top, on the tile's views from its global placement.
  step top-early make --no-print-directory top-early
  step check-floorplan-top make --no-print-directory check-floorplan-top
}
layout_lane &
layout=$!

# FUNCTION
step model-selftest python3 model/test_dpd_model.py
step clock-inputs-selftest make --no-print-directory top-clock-inputs-selftest
step four-state scripts/four_state.sh
step four-state-selftest scripts/four_state.sh --selftest
step bench-selftest tests/bench_selftest/run.sh
step vectors make --no-print-directory vectors
touch "$logs/vectors.done"
step random-start tests/random_start/run.sh
step random-start-selftest tests/random_start/run.sh --selftest
step tile-function signoff run signoff/dpd_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/tile
step top-function signoff run signoff/dpd_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top

wait $layout

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
