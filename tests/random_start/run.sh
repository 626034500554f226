#!/usr/bin/env bash
# Usage: tests/random_start/run.sh [--selftest]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/random_start"
cases="reset_start reset_core reset_mon reset_both"
seeds="1 2 3 4"
rm -rf "$work"
mkdir -p "$work/build/vectors"
cd "$work" || exit 1

# VECTORS
for name in $cases; do
  if [ ! -f "$root/build/vectors/$name/meta.hex" ]; then
    echo "FAIL no vectors for $name in build/vectors (make vectors)"
    exit 1
  fi
  ln -s "$root/build/vectors/$name" "build/vectors/$name"
done

# A copy of reset_start whose lines 0 to 3, before the reset has acted, are checked against
# the outputs of an all-zero start. It must pass from zeros and fail from every random start,
# which shows that the seeds do randomize the flops.
cp -r "$root/build/vectors/reset_start" build/vectors/zero_start
python3 - build/vectors/zero_start/core_exp.hex <<'PYTHON' || exit 1
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
for line in range(4):
    head = int(lines[line][:15], 16) | 1 << 55
    lines[line] = f"{head:015x}" + lines[line][15:]
open(path, "w").write("\n".join(lines))
PYTHON

# BUILD
rtl="$root/rtl"
if [ "${1:-}" = "--selftest" ]; then
  # The MUTE register loses its reset. It still starts at zero from an all-zero start.
  cp -r "$root/rtl" broken_rtl
  sed -i "/^    if (reset)$/{N;s/^    if (reset)\n      mute <= '0;/    if (1'b0)\n      mute <= '0;/}" broken_rtl/dpd_cfg_engine.sv
  if cmp -s "$root/rtl/dpd_cfg_engine.sv" broken_rtl/dpd_cfg_engine.sv; then
    echo "FAIL the fault was not planted"
    exit 1
  fi
  rtl="$work/broken_rtl"
fi
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('designs/dpd_top.json'))['files']))")
files=${files//rtl\//$rtl/}
(cd "$root" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module dpd_top_tb -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$work/obj" -o bench \
  tests/four_state/cell_models.v $files tb/dpd_top_tb.sv) > verilator.log 2>&1
if [ ! -x obj/bench ]; then
  tail -n 20 verilator.log
  echo "FAIL the bench did not build"
  exit 1
fi

passed=0
failed=0

# One run: the vector set, the seed (0 for an all-zero start) and the verdict it must end with.
check() {
  local name=$1 seed=$2 verdict=$3
  local log="$work/$name.$seed.log"
  local start=(+verilator+rand+reset+0)
  if [ "$seed" != 0 ]; then
    start=(+verilator+rand+reset+2 +verilator+seed+"$seed")
  fi
  timeout 120 obj/bench "${start[@]}" +test="$name" +period_ns=0.8888 > "$log" 2>&1
  local last
  last=$(grep -v -E '^- |\$finish called|^\s*$' "$log" | tail -n 1)
  case "$last" in
    "BENCH $verdict"*)
      passed=$((passed + 1))
      echo "pass  $name seed $seed: $last" ;;
    *)
      failed=$((failed + 1))
      echo "FAIL  $name seed $seed: last line is '$last', not BENCH $verdict" ;;
  esac
}

# RUNS
if [ "${1:-}" = "--selftest" ]; then
  check reset_start 0 PASS
  check reset_start 1 FAIL
else
  check zero_start 0 PASS
  for seed in $seeds; do
    check zero_start "$seed" FAIL
    for name in $cases; do
      check "$name" "$seed" PASS
    done
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
