#!/usr/bin/env bash
# Runs the bench of both levels on a copy of the working tree with one RTL line changed, to see
# whether a fault at that line fails a run. The repository's RTL is left as it is.
#
#   scripts/bench_probe.sh WORK FILE LINE OLD NEW
#
# WORK is an empty or missing folder for the copy and the sign-off folders. OLD must occur on
# LINE of FILE and is replaced there by NEW. The vectors are taken from build/vectors, which
# must be current (make vectors). Prints each level's bench line and its failed items.
set -euo pipefail
if [ $# -ne 5 ]; then
  echo "usage: scripts/bench_probe.sh WORK FILE LINE OLD NEW" >&2
  exit 2
fi
work=$1 file=$2 line=$3 old=$4 new=$5
root=$(pwd)
if [ -e "$work" ] && [ -n "$(ls -A "$work")" ]; then
  echo "bench_probe: $work is not empty" >&2
  exit 2
fi
mkdir -p "$work/src/build"
git ls-files -z | rsync -a --from0 --files-from=- ./ "$work/src/"
rsync -a build/vectors "$work/src/build/"
cd "$work/src"
python3 - "$file" "$line" "$old" "$new" <<'PY'
import sys
path, number, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if old not in lines[number - 1]:
    sys.exit(f"bench_probe: {old!r} is not on line {number} of {path}: {lines[number - 1]!r}")
lines[number - 1] = lines[number - 1].replace(old, new, 1)
open(path, "w").write("\n".join(lines))
PY
echo "change in $file line $line of the copy: $(sed -n "${line}p" "$file" | sed 's/^ *//')"
status=0
for level in dpd_tile dpd_top; do
  signoff run "signoff/$level.toml" --only bench -v --out "$work/$level" > "$work/$level.log" 2>&1 || status=1
  grep -E '^(PASS|FAIL|ERROR) +bench|^ +fail ' "$work/$level.log" | sed "s/^/$level  /" | sed -E 's/^(dpd_[a-z]+) +/\1  /'
  for log in "$work/$level"/bench/run.*.log; do
    first=$(grep -m1 '^MISMATCH' "$log" || true)
    [ -n "$first" ] && echo "$level    $(basename "$log" .log): $first"
  done
done
cd "$root"
exit 0
