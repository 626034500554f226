#!/usr/bin/env bash
# Usage: flow/common/compare_views_selftest.sh VIEW_DIR DESIGN OUTPUT_PIN INPUT_PIN
#
# compare_views.tcl must pass the written views and refuse two broken copies of them:
#   fast_is_slow: the slow view copied over the fast one, as when a session loads several corners;
#   tree_path:    the first max_clock_tree_path of the slow view set below its min_clock_tree_path,
#                 as write_timing_model wrote the top's views in run top 19.
set -u
folder=$1
design=$2
output_pin=$3
input_pin=$4
work=build/views_selftest/$design
rm -rf "$work"
failed=0

check() {
  local case=$1 expect=$2
  local log=$work/$case.log
  if tclsh flow/common/compare_views.tcl "$work/$case" "$design" "$output_pin" "$input_pin" > "$log" 2>&1; then
    [ "$expect" = pass ] && { echo "views self-test: $case passes, as it must"; return; }
    echo "views self-test: $case passes, but it must fail"
  elif [ "$expect" != pass ] && grep -q "^FAIL $design: .*$expect" "$log"; then
    echo "views self-test: $case fails, as it must: $(grep "^FAIL" "$log" | head -n 1)"
    return
  else
    echo "views self-test: $case gives an unexpected verdict:"
    sed 's/^/    /' "$log"
  fi
  failed=1
}

copy() {
  mkdir -p "$work/$1"
  for corner in slow typ fast; do
    cp "$folder/${design}_$corner.lib" "$work/$1/" || { echo "views self-test: $folder/${design}_$corner.lib is missing"; exit 1; }
  done
}

copy control
check control pass

copy fast_is_slow
cp "$work/fast_is_slow/${design}_slow.lib" "$work/fast_is_slow/${design}_fast.lib"
check fast_is_slow "fast"

copy tree_path
perl -0pi -e 's/(min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(")([0-9.]+)(.*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(")[0-9.]+/$1.$2.$3.($2 - 1)/se' \
  "$work/tree_path/${design}_slow.lib"
cmp -s "$folder/${design}_slow.lib" "$work/tree_path/${design}_slow.lib" && { echo "views self-test: the tree path edit changed nothing"; exit 1; }
check tree_path "max_clock_tree_path"

if [ "$failed" = 0 ]; then
  echo "VIEWS SELFTEST PASS $design"
else
  echo "VIEWS SELFTEST FAIL $design"
fi
exit "$failed"
