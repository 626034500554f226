#!/usr/bin/env bash
# Usage: flow/common/icg_liberty.sh SOURCE OUTPUT
set -euo pipefail
source=$1
output=$2

# The clock arc of every ICG cell loses its when condition "(ENA) + (!ENA * SE)".
# With scan_en held at 1, OpenSTA passes no clock through a gate that keeps it, which
# leaves every register behind the root gates unclocked in shift mode. Sign-off times
# shift with the same line blanked.
mkdir -p "$(dirname "$output")"
gzip -cdf "$source" | awk -v output="$output.part" '
  /^ *cell *\(ICG/ { gates++ }
  /^ *timing *\(\) *\{/ { group = "timing"; type = "" }
  /^ *internal_power *\(\) *\{/ { group = "power" }
  group == "timing" && /^ *timing_type *:/ { type = $3 }
  group == "timing" && type == "combinational_fall;" && index($0, "when : \"(ENA) + (!ENA * SE)\";") { removed++; next }
  { print > output }
  END {
    printf "icg_liberty: %d clock arc conditions left out of %d ICG cells\n", removed, gates
    exit !(gates > 0 && removed == gates)
  }' || { echo "icg_liberty: $source does not hold one such arc in every ICG cell"; rm -f "$output.part"; exit 1; }
mv "$output.part" "$output"
