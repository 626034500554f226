#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [--selftest] tile|top
set -u
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
level=${1:-}
if [ "$level" != tile ] && [ "$level" != top ]; then
  echo "usage: scripts/scan_shift.sh [--selftest] tile|top"
  exit 2
fi

tile_netlist=${SCAN_TILE_NETLIST:-build/dpd_tile/results/asap7/dpd_tile/base/7_eco.v}
tile_chains=${SCAN_TILE_CHAINS:-build/dpd_tile/reports/asap7/dpd_tile/base/scan_chains.txt}
top_netlist=${SCAN_TOP_NETLIST:-build/dpd_top/main/results/asap7/dpd_top/base/${TOP_FINAL_STAGE:-10_eco_flat}.v}
top_chains=${SCAN_TOP_CHAINS:-build/dpd_top/main/reports/asap7/dpd_top/base/scan_chains.txt}
time_limit=${SCAN_SHIFT_TIMEOUT:-3600}
checker=tests/scan_shift/scan_shift.py

stop() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
}

# CELL MODELS
# Flop outputs get 0.1 ns of delay. The clock tree has none in this
# simulation, so without it a flop on a shallow clock branch could update
# before a flop on a deeper branch has sampled it.
cell_models() {
  local cells=build/scan_shift/cells
  local kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  mkdir -p "$cells"
  for flavour in L SL; do
    cat "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/empty.v |
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.1 (\2, /' > "$cells/cells_$flavour.v.$$" || return 1
    mv "$cells/cells_$flavour.v.$$" "$cells/cells_$flavour.v"
  done
  grep -q "buf #0.1 (QN" "$cells/cells_L.v"
}

# One run: prepare the pattern and testbench, compile, shift and check.
shift_run() {
  local work=$1 tile=$2
  local files=(build/scan_shift/cells/cells_L.v build/scan_shift/cells/cells_SL.v)
  local prepare=(--level "$level" --work "$work" --tile-netlist "$tile" --tile-chains "$tile_chains")
  for file in "$tile" "$tile_chains"; do
    [ -s "$file" ] || { stop "missing $file"; return 1; }
  done
  if [ "$level" = top ]; then
    for file in "$top_netlist" "$top_chains"; do
      [ -s "$file" ] || { stop "missing $file"; return 1; }
    done
    prepare+=(--top-netlist "$top_netlist" --top-chains "$top_chains"
              --clocks core_clk,mon_clk --resets rst_n,mon_rst_n)
    files+=(tests/scan_shift/sram_model.v "$tile" "$top_netlist")
  else
    files+=("$tile")
  fi
  rm -rf "$work"
  mkdir -p "$work"

  python3 "$checker" prepare "${prepare[@]}" || { stop "the netlist or the chain list cannot be read"; return 1; }
  local cycles chains
  cycles=$(awk '$1 == "cycles" { print $2 }' "$work/expected.txt")
  chains=$(grep -c "^bit " "$work/expected.txt")

  local start=$SECONDS
  timeout "$time_limit" iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb -I "$work" \
    -P scan_shift_tb.CHAINS="$chains" -P scan_shift_tb.CYCLES="$cycles" \
    "${files[@]}" tests/scan_shift/scan_shift_tb.sv > "$work/compile.log" 2>&1
  local status=$?
  [ -s "$work/shift.vvp" ] || status=1
  if [ $status -ne 0 ]; then
    grep -v ": sorry: ifnone" "$work/compile.log" | tail -n 5
    stop "compile failed with status $status (124 is the time limit of $time_limit s), see $work/compile.log"
    return 1
  fi
  local compiled=$SECONDS

  timeout "$time_limit" vvp -n "$work/shift.vvp" +pattern="$work/pattern.mem" > "$work/shift.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    tail -n 5 "$work/shift.log"
    stop "simulation failed with status $status (124 is the time limit of $time_limit s)"
    return 1
  fi
  echo "compile $((compiled - start)) s, shift $((SECONDS - compiled)) s"
  python3 "$checker" check --work "$work" --log "$work/shift.log"
}

if ! cell_models; then
  stop "the cell models cannot be built from $FLOW_HOME"
  exit 1
fi

if [ $selftest -eq 0 ]; then
  shift_run "build/scan_shift/$level" "$tile_netlist"
  exit
fi

# SELF-TEST
# A copy of the tile netlist with three planted faults must fail on exactly
# the chains that hold them, and the shift itself must see each fault.
if [ "$level" != tile ]; then
  echo "the self-test runs on the tile"
  exit 2
fi
refused() {
  echo "self-test FAIL: $1"
  exit 1
}
work=build/scan_shift/selftest
mkdir -p "$work"
broken=$work/dpd_tile_broken.v
python3 "$checker" plant --tile-netlist "$tile_netlist" --tile-chains "$tile_chains" --out "$broken" \
  --skip 3 --swap 1 4 --stuck 5 || refused "the faults could not be planted"
cmp -s "$tile_netlist" "$broken" && refused "the broken netlist is the same as the original"

shift_run "$work/run" "$broken" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -ne 0 ] || refused "the broken netlist passed"
[ "$(tail -n 1 "$work/run.log")" = "SCAN SHIFT FAIL" ] || refused "the run did not end in a verdict"
for chain in 1 3 4 5; do
  grep -q "^chain  $chain .* FAIL .*shift: " "$work/run.log" || refused "the shift did not fail chain $chain"
done
for chain in 0 2; do
  grep -q "^chain  $chain .* PASS" "$work/run.log" || refused "chain $chain did not pass"
done
echo "self-test PASS: the shift failed chains 1, 3, 4 and 5 and passed chains 0 and 2"
