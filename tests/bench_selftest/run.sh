#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/bench_selftest"
work="$root/build/bench_selftest"
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

# VECTORS AND BUILDS
python3 "$here/make_vectors.py" build/vectors || exit 1

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module dpd_top_tb -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir obj -o bench \
  "$here/dpd_top_stand_in.sv" "$root/tb/dpd_top_tb.sv" > verilator.log 2>&1
iverilog -g2012 -o bench.vvp -s dpd_top_tb "$here/dpd_top_stand_in.sv" "$root/tb/dpd_top_tb.sv" > iverilog.log 2>&1

passed=0
failed=0

# One case: its name, the simulator, the verdict it must end with, the lines it must print
# (a leading ! for a line it must not print), then -- and the plusargs.
check() {
  local name=$1 simulator=$2 verdict=$3
  shift 3
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift

  local log="$work/$name.log"
  if [ "$simulator" = verilator ]; then
    timeout 60 obj/bench "$@" +period_ns=0.8888 > "$log" 2>&1
  else
    timeout 60 vvp -n bench.vvp "$@" +period_ns=0.8888 > "$log" 2>&1
  fi

  local problem=""
  local last
  last=$(grep -v -E '^- |\$finish called|^\s*$' "$log" | tail -n 1)
  case "$last" in
    "BENCH $verdict"*) ;;
    *) problem="last line is '$last', not BENCH $verdict" ;;
  esac
  for pattern in "${patterns[@]}"; do
    if [ "${pattern:0:1}" = "!" ]; then
      grep -q -E -- "${pattern:1}" "$log" && problem="$problem; printed '${pattern:1}'"
    else
      grep -q -E -- "$pattern" "$log" || problem="$problem; did not print '$pattern'"
    fi
  done

  if [ -z "$problem" ]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: ${problem#; }"
  fi
}

# CLEAN RUNS
check clean verilator PASS \
  "^FIGURE lane_samples_per_cycle 32.000$" "^FIGURE latency_cycles 6$" \
  "^FIGURE load_start_ns 151$" "^FIGURE load_end_ns 222$" \
  "^FIGURE idle_start_ns 240$" "^FIGURE idle_end_ns 258$" "!MISMATCH" -- +test=clean
check clean_random_start verilator PASS "!MISMATCH" -- +verilator+rand+reset+2 +verilator+seed+5 +test=clean
check clean_icarus icarus PASS "^FIGURE latency_cycles 6$" "!MISMATCH" -- +test=clean
check no_windows verilator PASS "!FIGURE" -- +test=no_windows
check fast_monitor verilator PASS "half periods 444 ps \(core_clk\) and 1000 ps \(mon_clk\)" "!MISMATCH" \
  -- +test=fast_monitor
check fast_monitor_icarus icarus PASS "!MISMATCH" -- +test=fast_monitor

# FAULTS IN THE DESIGN
check dac_bit verilator FAIL "MISMATCH edge 200 dac_data lane 3 sample 9 expected a7 got 87" -- +test=clean +fault=dac_bit
check dac_valid verilator FAIL "MISMATCH edge 200 dac_valid lane 5 sample - expected 1 got 0" \
  "^FIGURE lane_samples_per_cycle 31.600$" -- +test=clean +fault=dac_valid
check response_bit verilator FAIL "MISMATCH edge 80 fr_rsp_data lane - sample - expected 9481555a got 94815552" \
  -- +test=clean +fault=rsp_bit
check record_index verilator FAIL "MISMATCH edge 78 dac_record_index lane - sample - expected 5 got 4" \
  -- +test=clean +fault=record_index
check record_valid verilator FAIL "MISMATCH edge 82 dac_record_valid lane - sample - expected 1 got 0" \
  -- +test=clean +fault=record_valid
check unknown_dac_icarus icarus FAIL "MISMATCH edge 201 dac_data lane 2 sample 0 expected 9 got xx" -- +test=clean +fault=x_dac
check unknown_dac verilator FAIL "MISMATCH edge 201 dac_data lane 2 sample" -- +test=clean +fault=x_dac
check stopped_clock verilator FAIL "watchdog" -- +test=clean +fault=stop_clock

# FAULTS IN THE VECTORS
check wrong_sum verilator FAIL "MISMATCH edge 111 fr_rsp_data\[21:8\] sum lane - sample - expected 15b4 got 15b3" \
  -- +test=wrong_sum
check lost_probe verilator FAIL "latency probe" "!FIGURE latency_cycles" -- +test=lost_probe
check too_many_core_lines verilator FAIL "exceed" -- +test=too_long
check too_many_monitor_lines verilator FAIL "exceed" -- +test=too_many_mon
check short_file verilator FAIL "fewer lines" -- +test=short_file
check long_file verilator FAIL "more lines" -- +test=long_file
check pad_bits verilator FAIL "pad bits" -- +test=shifted
check missing_vectors verilator FAIL "missing" -- +test=missing
check no_monitor_clock verilator FAIL "no mon_clk half period" -- +test=no_monitor_clock
check fast_monitor_wrong verilator FAIL "MISMATCH edge 90 fr_rsp_data " -- +test=fast_monitor_wrong
check no_test verilator FAIL "no \+test" --

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
