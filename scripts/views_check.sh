#!/usr/bin/env bash
# Usage: scripts/views_check.sh [--selftest] [MODE:CORNER ...]
set -u
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
views=${VIEWS:-build/views}
signoff_record=${VIEWS_CHECK_SIGNOFF:-build/signoff/dpd_top}
top_stage=${TOP_FINAL_STAGE:-10_eco_flat}
top_results=${VIEWS_TOP_RESULTS:-build/dpd_top/main/results/asap7/dpd_top/base}
time_limit=${VIEWS_CHECK_TIME_LIMIT:-1800}
work=build/views_check

# TOLERANCE
# The views and the sign-off run read the same netlist, the same parasitic values and the same
# Liberty, the tile's view included, so only rounding separates them: 0.1 fs in the written SDC
# and 1 fs in the sign-off record. 0.5 ps leaves room for that and for another thread count.
export VIEWS_CHECK_TOLERANCE=0.5

selftest=0
sessions=()
for argument in "$@"; do
  case $argument in
    --selftest) selftest=1 ;;
    func:slow|func:typ|func:fast|shift:slow|shift:typ|shift:fast) sessions+=("$argument") ;;
    *) echo "usage: scripts/views_check.sh [--selftest] [MODE:CORNER ...]"; exit 2 ;;
  esac
done
if [ "${#sessions[@]}" -eq 0 ]; then
  sessions=(func:slow func:typ func:fast shift:slow shift:typ shift:fast)
fi

fail() {
  echo "VIEWS CHECK FAIL $*"
  exit 1
}

# INPUTS
for file in "$views/dpd_top/dpd_top.v" "$views/dpd_top/dpd_top.spef" "$views/dpd_tile/dpd_tile.lef" \
            "$top_results/$top_stage.odb" "$top_results/$top_stage.v"; do
  [ -f "$file" ] || fail "missing $file"
done
for session in "${sessions[@]}"; do
  [ -f "$views/dpd_top/dpd_top_${session/:/_}.sdc" ] || fail "missing $views/dpd_top/dpd_top_${session/:/_}.sdc"
done
cmp -s "$views/dpd_top/dpd_top.v" "$top_results/$top_stage.v" ||
  fail "$views/dpd_top/dpd_top.v is not the netlist of $top_stage, so the views are of another database"
command -v openroad > /dev/null || fail "openroad not found"

export VIEWS_CHECK_SIGNOFF=$signoff_record
export VIEWS_CHECK_ODB=$top_results/$top_stage.odb
export VIEWS_CHECK_NETLIST=$views/dpd_top/dpd_top.v
export VIEWS_CHECK_LEF="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x64.lef $views/dpd_tile/dpd_tile.lef"

# The cell libraries are the LVT and SLVT files of one corner, as the views were written with.
# The SEQ files are copies without the ICG clock arc condition, as at sign-off, so that
# the clock passes the root gates in shift.
corner_liberty() {
  local code
  code=$(case $1 in slow) echo SS ;; typ) echo TT ;; fast) echo FF ;; esac)
  local files=()
  for vt in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      files+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*)
    done
  done
  local file index
  for index in "${!files[@]}"; do
    file=${files[$index]}
    [ -f "$file" ] || return 1
    if [[ $(basename "$file") == *_SEQ_* ]]; then
      files[$index]=$work/liberty/$(basename "$file")
      flow/common/icg_liberty.sh "$file" "${files[$index]}" > /dev/null || return 1
    fi
  done
  echo "${files[*]}"
}

# A session runs in the foreground, one at a time, on 2 threads.
# TILE_LIBERTY, TOP_SPEF and TOP_SDC stand in for the views' own files in the self-test.
run_session() {
  local mode=$1
  local corner=$2
  local out=$3
  rm -rf "$out"
  mkdir -p "$out"
  local cells
  cells=$(corner_liberty "$corner") ||
    { echo "FAIL no $corner cell Liberty in $platform, or no ICG arc in its SEQ files" > "$out/summary.txt"; return 1; }
  local tile_liberty=${TILE_LIBERTY:-$views/dpd_tile/dpd_tile_$corner.lib}
  local start=$SECONDS
  VIEWS_CHECK_MODE=$mode VIEWS_CHECK_CORNER=$corner VIEWS_CHECK_OUT=$out \
  VIEWS_CHECK_LIBERTY="$cells $tile_liberty $platform/lib/NLDM/fakeram_256x64.lib" \
  VIEWS_CHECK_SPEF=${TOP_SPEF:-$views/dpd_top/dpd_top.spef} \
  VIEWS_CHECK_SDC=${TOP_SDC:-$views/dpd_top/dpd_top_${mode}_$corner.sdc} \
    timeout "$time_limit" openroad -exit -no_init -no_splash -threads 2 flow/common/views_check.tcl > "$out/session.log" 2>&1
  local status=$?
  echo "session $mode $corner: $((SECONDS - start)) s" >> "$out/summary.txt"
  if [ "$status" -eq 124 ]; then
    echo "FAIL time-out after $time_limit s" >> "$out/summary.txt"
    return 1
  fi
  if ! grep -q '^RESULT ' "$out/summary.txt"; then
    echo "FAIL openroad stopped with status $status before a result, see $out/session.log" >> "$out/summary.txt"
    return 1
  fi
  grep -q '^RESULT PASS' "$out/summary.txt" && [ "$status" -eq 0 ]
}

# A session on a broken input must fail, and for the reason given.
# Usage: [VARIABLE=value] expect_failure OUT REASON WHAT MODE CORNER
expect_failure() {
  local out=$1 reason=$2 what=$3
  if run_session "$4" "$5" "$out"; then
    fail "self-test: the check passed with $what"
  fi
  grep -q "$reason" "$out/summary.txt" ||
    { cat "$out/summary.txt"; fail "self-test: the check failed, but not on $what"; }
  grep '^FAIL' "$out/summary.txt"
}

# SELF-TEST
# The intact views must pass at func and SS, and each broken input must fail for its own reason.
if [ "$selftest" = 1 ]; then
  root=$work/selftest
  rm -rf "$root"
  mkdir -p "$root"

  run_session func slow "$root/intact" || { cat "$root/intact/summary.txt"; fail "self-test: the intact views do not pass"; }
  echo "views check self-test: the intact views pass at func and SS"

  awk 'index($0, "pin(\"dac_data[0]\")") { inside = 1 }
       inside && !dropped && /^ *timing\(\) *\{/ { dropping = 1; inside = 0 }
       dropping { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) { dropping = 0; dropped = 1 }; next }
       { print }
       END { if (!dropped) exit 1 }' "$views/dpd_tile/dpd_tile_slow.lib" > "$root/dpd_tile_slow.lib" ||
    fail "self-test: no timing group of dac_data[0] in $views/dpd_tile/dpd_tile_slow.lib"
  echo "views check self-test: tile Liberty without the clock to output timing group of dac_data[0]"
  TILE_LIBERTY=$root/dpd_tile_slow.lib expect_failure "$root/liberty" 'endpoints timed only at sign-off' \
    "a timing group missing from the tile's Liberty" func slow

  # The first net with a driver and a load inside the top is left out of the copy.
  awk -f scripts/spef_drop_net.awk "$views/dpd_top/dpd_top.spef" > "$root/dpd_top.spef" 2> "$root/dropped_net.txt"
  [ -s "$root/dropped_net.txt" ] || fail "self-test: no net was dropped from $views/dpd_top/dpd_top.spef"
  echo "views check self-test: top SPEF without net $(cat "$root/dropped_net.txt")"
  TOP_SPEF=$root/dpd_top.spef expect_failure "$root/spef" 'have no parasitics' "a net missing from the SPEF" func slow

  echo "views check self-test: the func SDC view of the slow corner timed at FF"
  TOP_SDC=$views/dpd_top/dpd_top_func_slow.sdc expect_failure "$root/corner" 'hold endpoints over' \
    "the slow corner's constraints at FF" func fast

  echo "VIEWS CHECK SELF-TEST PASS: the three broken inputs fail the check"
  exit 0
fi

# SESSIONS
root=$work/run
rm -rf "$root"
mkdir -p "$root"
failed=()
for session in "${sessions[@]}"; do
  mode=${session%%:*}
  corner=${session##*:}
  run_session "$mode" "$corner" "$root/${mode}_$corner" || failed+=("$session")
  cat "$root/${mode}_$corner/summary.txt" >> "$root/summary.txt"
done

cat "$root/summary.txt"
echo
printf "%-6s %-5s %-6s %10s %10s %10s\n" mode corner check views sign-off difference
grep -h -E '^(func|shift) ' "$root/summary.txt"
if [ "${#failed[@]}" -gt 0 ]; then
  fail "in ${failed[*]}, see $root/summary.txt"
fi
echo "VIEWS CHECK PASS: ${sessions[*]} within $VIEWS_CHECK_TOLERANCE ps of sign-off"
