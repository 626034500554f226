#!/usr/bin/env bash
# The top's flat threshold-voltage swap (make top-eco-flat): flat sta sessions of both levels on
# 9_eco_vt choose and check the swaps (flow/dpd_top/eco_flat.tcl), and an OpenROAD session makes
# them on the routed top and writes 10_eco_flat (flow/dpd_top/eco_flat_write.tcl).
#   func at the slow corner chooses the cells;
#   func and shift at the fast corner check hold with them, side by side (about 13 GB each).
# Usage: flow/dpd_top/eco_flat.sh TOP_RESULTS TILE_RESULTS WORK, then the ORFS make command for
# the write session.
set -euo pipefail
top_results=$1
tile_results=$2
work=$3
shift 3
export FLAT_TILE_NETLIST=$tile_results/7_eco.v
export FLAT_TILE_SPEF=$tile_results/6_final.spef
export FLAT_TOP_NETLIST=$top_results/9_eco_vt.v
export FLAT_TOP_SPEF=$top_results/9_eco_vt.spef
export ECO_FLAT_SWAPS=$top_results/10_eco_flat_swaps.txt
time_limit=${FLAT_TIME_LIMIT:-3600}
rm -rf "$work"
mkdir -p "$work"
rm -f "$ECO_FLAT_SWAPS"

session() {
  local step=$1 mode=$2 corner=$3
  local out=$work/${step}_${mode}_${corner}
  mkdir -p "$out"
  if ECO_FLAT_STEP=$step SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
       timeout "$time_limit" sta -no_init -no_splash -exit flow/dpd_top/eco_flat.tcl > "$out/session.log" 2>&1 &&
     grep -q '^RESULT PASS' "$out/summary.txt"; then
    sed "s/^/eco flat: $mode $corner: /" "$out/summary.txt"
  else
    sed "s/^/eco flat: $mode $corner: /" "$out/summary.txt" 2>/dev/null || true
    echo "eco flat: $step session in $mode mode at $corner failed, see $out/session.log"
    return 1
  fi
}

session choose func slow
status=0
session hold func fast > "$work/hold_func.txt" 2>&1 &
func_pid=$!
session hold shift fast > "$work/hold_shift.txt" 2>&1 &
shift_pid=$!
wait "$func_pid" || status=1
wait "$shift_pid" || status=1
cat "$work/hold_func.txt" "$work/hold_shift.txt"
[ "$status" -eq 0 ]

"$@" ECO_FLAT_SWAPS="$ECO_FLAT_SWAPS" run RUN_SCRIPT=flow/dpd_top/eco_flat_write.tcl RUN_LOG_NAME_STEM=10_eco_flat
