#!/usr/bin/env bash
# Usage: scripts/four_state.sh [--selftest]
set -u
cd "$(dirname "$0")/.."
work=build/four_state
mkdir -p "$work"

run() {
  local rtl_dir=$1
  local log=$2
  iverilog -g2012 -o "$work/sim.vvp" -s dpd_top_x_tb tests/four_state/cell_models.v \
    "$rtl_dir"/*.sv tests/four_state/dpd_top_x_tb.sv > "$log" 2>&1 || return 1
  vvp -n "$work/sim.vvp" >> "$log" 2>&1 || return 1
  grep -q "^FOUR STATE PASS" "$log"
}

if [ "${1:-}" = "--selftest" ]; then
  # A copy of the RTL whose fr_ready register has lost its reset must fail.
  rm -rf "$work/broken_rtl"
  cp -r rtl "$work/broken_rtl"
  sed -i 's/fr_ready <= !(core_reset || reset_pipe1 || reset_pipe2);/fr_ready <= fr_ready;/' \
    "$work/broken_rtl/dpd_clock_ctrl.sv"
  if cmp -s rtl/dpd_clock_ctrl.sv "$work/broken_rtl/dpd_clock_ctrl.sv"; then
    echo "four-state self-test: the fault was not planted"
    exit 1
  fi
  if run "$work/broken_rtl" "$work/selftest.log"; then
    echo "four-state self-test: the broken RTL passed"
    exit 1
  fi
  grep -m1 "unknown control output" "$work/selftest.log"
  echo "four-state self-test: the broken RTL failed as it must"
  exit 0
fi

if run rtl "$work/run.log"; then
  grep "^FOUR STATE" "$work/run.log"
  exit 0
fi
tail -n 8 "$work/run.log"
exit 1
