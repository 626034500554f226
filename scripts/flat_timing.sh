#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

tile_results=build/dpd_tile/results/asap7/dpd_tile/base
top_results=build/dpd_top/main/results/asap7/dpd_top/base
export FLAT_TILE_NETLIST=${FLAT_TILE_NETLIST:-$tile_results/7_eco.v}
export FLAT_TILE_SPEF=${FLAT_TILE_SPEF:-$tile_results/6_final.spef}
top_stage=${TOP_FINAL_STAGE:-10_eco_flat}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_results/$top_stage.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_results/$top_stage.spef}
# Sessions are MODE:CORNER, the corner slow, typ or fast; by default the two corners of the hold check.
sessions=${FLAT_SESSIONS:-"func:slow func:fast shift:slow shift:fast"}
# Each session holds about 13 GB; FLAT_PARALLEL sessions run side by side.
parallel=${FLAT_PARALLEL:-2}
time_limit=${FLAT_TIME_LIMIT:-3600}
work=build/flat_timing

run_session() {
  local mode=$1
  local corner=$2
  local out=$3
  mkdir -p "$out"
  local start=$SECONDS
  SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
    timeout "$time_limit" sta -no_init -no_splash -exit flow/common/flat_timing.tcl > "$out/session.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$out/status"
}

# Prints one summary block a session and returns 1 if any session failed.
run_all() {
  local root=$1
  local reasons=()
  rm -rf "$root"
  mkdir -p "$root"

  for input in "$FLAT_TILE_NETLIST" "$FLAT_TOP_NETLIST"; do
    if [ ! -f "$input" ]; then
      echo "FLAT TIMING FAIL netlist $input missing" | tee "$root/summary.txt"
      return 1
    fi
  done

  # Each session holds the whole flat design, about 13 GB, so two run at a time.
  local running=0
  for session in $sessions; do
    run_session "${session%%:*}" "${session##*:}" "$root/${session%%:*}_${session##*:}" &
    running=$((running + 1))
    if [ "$running" -ge "$parallel" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait

  for session in $sessions; do
    local out="$root/${session%%:*}_${session##*:}"
    local status seconds
    read -r status seconds < "$out/status"
    {
      echo "== ${session%%:*} ${session##*:} (${seconds} s)"
      [ -f "$out/summary.txt" ] && grep -v '^RESULT' "$out/summary.txt"
    } >> "$root/summary.txt"
    if [ "$status" -eq 124 ]; then
      reasons+=("${session}: time-out after ${time_limit} s")
    elif ! grep -q '^RESULT ' "$out/summary.txt" 2>/dev/null; then
      reasons+=("${session}: sta stopped with status $status before a result, see $out/session.log")
    elif grep -q '^RESULT FAIL' "$out/summary.txt"; then
      reasons+=("${session}: $(sed -n 's/^RESULT FAIL //p' "$out/summary.txt")")
    elif [ "$status" -ne 0 ]; then
      reasons+=("${session}: sta exit status $status")
    fi
  done

  cat "$root/summary.txt"
  if [ "${#reasons[@]}" -gt 0 ]; then
    local line
    line="FLAT TIMING FAIL $(printf '%s | ' "${reasons[@]}")"
    echo "${line% | }" | tee -a "$root/summary.txt"
    return 1
  fi
  echo "FLAT TIMING PASS" | tee -a "$root/summary.txt"
}

if [ "${1:-}" = "--selftest" ]; then
  # A copy of the tile's SPEF without one loaded net must leave that net unannotated
  # in every tile, and the run must fail on it.
  selftest=$work/selftest
  mkdir -p "$selftest"
  awk -f scripts/spef_drop_net.awk "$FLAT_TILE_SPEF" > "$selftest/tile_one_net_dropped.spef" 2> "$selftest/dropped_net.txt"
  if [ ! -s "$selftest/dropped_net.txt" ]; then
    echo "flat timing self-test: no net was dropped from $FLAT_TILE_SPEF"
    exit 1
  fi
  echo "flat timing self-test: tile SPEF without $(cat "$selftest/dropped_net.txt")"
  if (export FLAT_TILE_SPEF=$selftest/tile_one_net_dropped.spef; sessions="func:slow"; run_all "$selftest/run") \
       > "$selftest/run.log"; then
    echo "flat timing self-test: the run passed without the net"
    exit 1
  fi
  reason=$(grep -m1 '^FAIL parasitics missing' "$selftest/run/func_slow/summary.txt")
  if ! [[ "$reason" =~ tiles\ ([0-9]+)\) ]] || [ "${BASH_REMATCH[1]}" -lt 8 ]; then
    echo "flat timing self-test: the run failed, but not on the dropped net in each tile"
    tail -n 3 "$selftest/run.log"
    exit 1
  fi
  echo "$reason"
  grep '^unannotated loaded nets' "$selftest/run/func_slow/summary.txt"
  echo "flat timing self-test: the run failed on the dropped net as it must"
  exit 0
fi

run_all "$work/run"
status=$?
cp "$work/run/summary.txt" "$work/summary.txt"
exit $status
