#!/usr/bin/env bash
# Usage: scripts/idle_power.sh [--stand-in] [--selftest]
set -u
cd "$(dirname "$0")/.."

work=${IDLE_POWER_WORK:-build/idle_power}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
nldm=$flow_home/platforms/asap7/lib/NLDM
sim_threads=${IDLE_POWER_SIM_THREADS:-4}
sta_threads=${IDLE_POWER_STA_THREADS:-2}
build_limit=${IDLE_POWER_BUILD_LIMIT:-4h}
sim_limit=${IDLE_POWER_SIM_LIMIT:-4h}
sta_limit=${IDLE_POWER_STA_LIMIT:-3h}
ratio_limit=15
coverage_limit=95

# INPUTS
top_results=build/dpd_top/main/results/asap7/dpd_top/base
tile_results=build/dpd_tile/results/asap7/dpd_tile/base
top_stage=${TOP_FINAL_STAGE:-10_eco_flat}
top_netlist=$top_results/$top_stage.v
top_spef=$top_results/$top_stage.spef
tile_netlist=$tile_results/7_eco.v
tile_spef=$tile_results/6_final.spef
vectors=build/vectors/workload
stand_in=0
selftest=0
for argument in "$@"; do
  case $argument in
    --stand-in) stand_in=1 ;;
    --selftest) selftest=1 ;;
    *) echo "usage: scripts/idle_power.sh [--stand-in] [--selftest]"; exit 2 ;;
  esac
done

fail() {
  echo "IDLE POWER FAIL $*"
  exit 1
}

# The stand-in is the placed top written out as a netlist. It has no parasitics, so a run
# on it always ends in FAIL. A database after clock tree synthesis can be named instead.
clock_tree=1
if [ "$stand_in" = 1 ]; then
  mkdir -p "$work/stand_in"
  placed=${IDLE_POWER_STAND_IN_ODB:-build/dpd_top/main/results/asap7/dpd_top/base/3_place.odb}
  [ -f "$placed" ] || fail "missing input $placed"
  top_netlist=$work/stand_in/dpd_top.v
  top_spef=
  if [ ! -f "$top_netlist" ] || [ "$placed" -nt "$top_netlist" ] || [ "$(cat "$work/stand_in/source" 2>/dev/null)" != "$placed" ]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$placed" "$top_netlist" > "$work/stand_in/write.tcl"
    openroad -exit -no_init -no_splash -threads 1 "$work/stand_in/write.tcl" > "$work/stand_in/write.log" 2>&1 \
      || fail "the stand-in netlist was not written, see $work/stand_in/write.log"
    echo "$placed" > "$work/stand_in/source"
  fi
  echo "stand-in: $top_netlist from $placed"

  # Before clock tree synthesis one input buffer drives every register of core_clk, and its
  # propagated slew would inflate the internal power of each flop, so clocks stay ideal.
  grep -q 'clkbuf_' "$top_netlist" || clock_tree=0
fi

missing=()
for input in "$top_netlist" "$tile_netlist" "$vectors/meta.hex"; do
  [ -f "$input" ] || fail "missing input $input"
done
for input in "$top_spef" "$tile_spef"; do
  [ -f "$input" ] || missing+=("${input:-top SPEF (the stand-in has none)}")
done

# CELL MODELS
# Cells are modelled from the typical Liberty, physical-only cells as empty modules,
# and the SRAM by the kit's model with its write and idle read corrected.
models=$work/models
mkdir -p "$models"
libraries=$(ls "$nldm"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_TT_nldm_2*.lib* | tr '\n' ' ')
empty=$(grep -ohE '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]*' "$top_netlist" "$tile_netlist" | sort -u | sed 's/^ */--empty /')
# shellcheck disable=SC2086
python3 flow/power/cell_models.py --out "$models/cells.v" $empty $libraries > "$models/cells.log" 2>&1 \
  || fail "cell models not written, see $models/cells.log"

# The kit's model ORs a write into the old word and reads unknown while disabled.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e "s/rd_out <= 'x;/rd_out <= rd_out;/" \
    "$flow_home/platforms/asap7/verilog/fakeram_256x64.v" > "$models/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$models/fakeram_256x64.v" || fail "the SRAM model was not corrected"
grep -q "rd_out <= rd_out;" "$models/fakeram_256x64.v" || fail "the SRAM model was not corrected"

# WINDOWS
# The bench gives the windows as core_clk edges in meta.hex and prints them in ns at the end
# of the run. They are computed here in the bench's way and compared with its FIGURE lines.
period_ns=$(python3 -c "import json; print(json.load(open('designs/dpd_top.json'))['clocks'][0]['period_ns'])")
read -r load_start load_end idle_start idle_end < <(python3 - "$vectors/meta.hex" "$period_ns" <<'EOF'
import sys
meta = [int(line, 16) for line in open(sys.argv[1]) if line.strip()]
half_ps = int(float(sys.argv[2]) * 500.0 + 0.5)
print(" ".join(str((half_ps * (2 * edge + 1) + 500) // 1000) for edge in meta[2:6]))
EOF
)
[ -n "${idle_end:-}" ] || fail "no windows in $vectors/meta.hex"
echo "windows: load $load_start to $load_end ns, idle $idle_start to $idle_end ns"

# SIMULATION
# The generated model is rebuilt only when a source of it changes. The bench's main
# program is compiled on its own, so a change there costs seconds.
sources=("$models/cells.v" "$models/fakeram_256x64.v" "$tile_netlist" "$top_netlist" tb/dpd_top_tb.sv)
verilator_flags=(--cc --exe --build --timing --trace-vcd --trace-underscore -O3 --threads "$sim_threads" -j "$sim_threads"
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD
  --prefix Vbench --top-module dpd_top_tb)
sim=$work/sim
mkdir -p "$sim" "$work/activity"

sources_key() {
  (verilator --version; echo "${verilator_flags[*]}"; cat "${sources[@]}") | sha256sum | cut -d' ' -f1
}
build_key=$(sources_key)
start=$SECONDS
if [ ! -x "$sim/obj/Vbench" ] || [ "$(cat "$sim/build.key" 2>/dev/null)" != "$build_key" ]; then
  rm -rf "$sim/obj" "$sim/build.key"
  timeout "$build_limit" verilator "${verilator_flags[@]}" -Mdir "$sim/obj" "${sources[@]}" "$PWD/flow/power/activity.cpp" \
    > "$sim/build.log" 2>&1 || fail "the netlist simulation did not build, see $sim/build.log"
  echo "$build_key" > "$sim/build.key"
  echo "simulation built in $((SECONDS - start)) s"
else
  make -s -j "$sim_threads" -C "$sim/obj" -f Vbench.mk > "$sim/make.log" 2>&1 \
    || fail "the bench's main program did not build, see $sim/make.log"
fi

run_key=$( (echo "$build_key $period_ns $load_start $load_end $idle_start $idle_end"; cat flow/power/activity.cpp "$vectors"/*.hex) \
  | sha256sum | cut -d' ' -f1)
activity=$work/activity
if [ "$(cat "$activity/run.key" 2>/dev/null)" != "$run_key" ] || [ ! -f "$activity/idle.saif" ]; then
  rm -f "$activity"/*.saif "$activity/run.key"
  start=$SECONDS
  timeout "$sim_limit" "$sim/obj/Vbench" +test=workload +period_ns="$period_ns" \
    +load_window="$load_start:$load_end" +idle_window="$idle_start:$idle_end" \
    +activity_dir="$activity" +activity_scope=TOP/dpd_top_tb/dut > "$activity/run.log" 2>&1
  status=$?
  echo "workload simulated in $((SECONDS - start)) s, exit $status"
  [ "$status" = 0 ] || fail "the netlist simulation ended with $status, see $activity/run.log"
  grep -q '^BENCH PASS' "$activity/run.log" || fail "the workload did not pass on the netlists, see $activity/run.log"
  for figure in load_start:$load_start load_end:$load_end idle_start:$idle_start idle_end:$idle_end; do
    grep -qx "FIGURE ${figure%%:*}_ns ${figure#*:}" "$activity/run.log" \
      || fail "the run's FIGURE ${figure%%:*}_ns differs from ${figure#*:}, see $activity/run.log"
  done
  echo "$run_key" > "$activity/run.key"
fi
grep '^ACTIVITY' "$activity/run.log"

# POWER
power() {
  local load=$1
  local idle=$2
  local reports=$3
  mkdir -p "$reports"

  # The netlists are read again here. A level rebuilt in the build folder since the simulation
  # was built would get another netlist's activity, and most pins would still match.
  [ "$(sources_key)" = "$build_key" ] || fail "the netlists changed after the simulation was built"
  local spef=""
  [ -n "$top_spef" ] && [ -f "$top_spef" ] && spef=$top_spef
  POWER_LIBS="$libraries $flow_home/platforms/asap7/lib/NLDM/fakeram_256x64.lib" \
  POWER_TOP_NETLIST=$top_netlist POWER_TILE_NETLIST=$tile_netlist POWER_SDC=constraints/dpd_top.sdc \
  POWER_TOP_SPEF=$spef POWER_TILE_SPEF=$([ -f "$tile_spef" ] && echo "$tile_spef") \
  POWER_CLOCK_TREE=$clock_tree POWER_SAIF_LOAD=$load POWER_SAIF_IDLE=$idle POWER_SCOPE=dpd_top_tb/dut POWER_REPORTS=$reports \
    timeout "$sta_limit" sta -no_init -no_splash -threads "$sta_threads" -exit flow/power/power.tcl > "$reports/sta.log" 2>&1
}

judge() {
  local reports=$1
  python3 - "$reports/sta.log" "$reports" "$ratio_limit" "$coverage_limit" "${missing[@]}" <<'EOF'
import re
import sys

log, reports, ratio_limit, coverage_limit = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
missing = sys.argv[5:]
lines = [line.split() for line in open(log) if line.startswith("POWER ")]
if not any(line[1] == "done" for line in lines):
    print(f"IDLE POWER FAIL the power run did not finish, see {log}")
    sys.exit(1)
power = {}
clock = {}
for line in lines:
    if len(line) == 7 and line[1] in ("load", "idle"):
        power[(line[1], line[2])] = [float(value) * 1e3 for value in line[3:]]
    if len(line) == 5 and line[2] == "clock_pins":
        clock[line[1]] = (int(line[3]), int(line[4]))

problems = []
for window in ("load", "idle"):
    counts = {}
    for line in open(f"{reports}/{window}.annotation.rpt"):
        match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    coverage = 100.0 * counts.get("saif", 0) / total if total else 0.0
    pins, covered = clock.get(window, (0, 0))
    clock_coverage = 100.0 * covered / pins if pins else 0.0
    print(f"{window} activity: {counts.get('saif', 0)} of {total} pins from the simulation ({coverage:.2f}%), "
          f"{covered} of {pins} register clock pins ({clock_coverage:.2f}%)")
    if coverage < coverage_limit or clock_coverage < coverage_limit:
        problems.append(f"{window} activity covers {coverage:.2f}% of pins and {clock_coverage:.2f}% of clock pins")

leaf_cells = sum(int(line[3]) for line in lines if line[1] == "cells")
print(f"leaf cells: {leaf_cells}")

# power.tcl sorts every driver without parasitics. Dummy clock loads and outputs that nothing
# reads have no wire, and any other one is a fault of the SPEF files.
labels = {
    "clock_load": "dummy clock loads",
    "unread": "outputs that nothing reads",
    "loaded": "drivers of loaded nets",
    "partly": "partly annotated drivers",
    "unknown": "pins not found again by name",
}
unannotated = {}
for line in lines:
    if len(line) == 5 and line[1] == "unannotated":
        unannotated[(line[2], line[3])] = int(line[4])
faults = 0
for (reason, level), count in sorted(unannotated.items()):
    print(f"unannotated: {count} {level} {labels.get(reason, reason)}")
    if reason not in ("clock_load", "unread"):
        faults += count
if not unannotated:
    print("unannotated: none")
if not missing and faults:
    problems.append(f"{faults} drivers with loads lack parasitics, see {reports}/unannotated_drivers.txt")
print(f"clocks: {'propagated' if open(log).read().count('POWER clocks propagated') else 'ideal'}")

def cells(window):
    design = power[(window, "design")]
    sram = power.get((window, "sram"), [0.0] * 4)
    return [a - b for a, b in zip(design, sram)]

print()
print(f"{'window':8}{'internal':>12}{'switching':>12}{'leakage':>12}{'total':>12}   standard cells, mW")
for window in ("load", "idle"):
    figures = cells(window)
    print(f"{window:8}" + "".join(f"{value:12.3f}" for value in figures))
print()

# BREAKDOWN
parts = [("top clock network", "top_clock"), ("top registers", "top_registers"),
         ("top combinational", "top_combinational")]
parts += [(f"tile {lane}", f"tile{lane}") for lane in range(8)]
print(f"{'part':22}{'full load':>12}{'muted':>12}   mW")
for label, group in parts:
    print(f"{label:22}" + "".join(f"{power.get((window, group), [0.0] * 4)[3]:12.3f}" for window in ("load", "idle")))
print(f"{'standard cells':22}" + "".join(f"{cells(window)[3]:12.3f}" for window in ("load", "idle")))
print(f"{'SRAM, not counted':22}" + "".join(f"{power.get((window, 'sram'), [0.0] * 4)[3]:12.3f}" for window in ("load", "idle")))
print()
for window in ("load", "idle"):
    total = sum(power.get((window, group), [0.0] * 4)[3] for _, group in parts)
    if abs(total - cells(window)[3]) > 0.001 * cells(window)[3]:
        problems.append(f"the parts of the {window} window add up to {total:.3f} mW, not {cells(window)[3]:.3f} mW")

load_total = cells("load")[3]
idle_total = cells("idle")[3]
ratio = 100.0 * idle_total / load_total if load_total > 0 else float("inf")
print(f"ratio {ratio:.2f}% (idle {idle_total:.3f} mW over load {load_total:.3f} mW, limit {ratio_limit:g}%)")
if ratio > ratio_limit:
    problems.insert(0, f"ratio {ratio:.2f}% above {ratio_limit:g}%")
for path in missing:
    problems.append(f"missing input {path}")
if problems:
    print("IDLE POWER FAIL " + "; ".join(problems))
    sys.exit(1)
print(f"IDLE POWER PASS ratio {ratio:.2f}%")
EOF
}

if [ "$selftest" = 1 ]; then
  # The windows exchanged must give a ratio far above the limit.
  power "$activity/idle.saif" "$activity/load.saif" "$work/selftest" || fail "the power run crashed or timed out, see $work/selftest/sta.log"
  judge "$work/selftest" > "$work/selftest/verdict.log"
  cat "$work/selftest/verdict.log"
  if grep -q '^IDLE POWER FAIL ratio' "$work/selftest/verdict.log"; then
    echo "idle power self-test: the exchanged windows failed as they must"
    exit 0
  fi
  echo "idle power self-test: the exchanged windows were not refused on their ratio"
  exit 1
fi

start=$SECONDS
power "$activity/load.saif" "$activity/idle.saif" "$work/reports" || fail "the power run crashed or timed out, see $work/reports/sta.log"
echo "power analysed in $((SECONDS - start)) s"
judge "$work/reports"
