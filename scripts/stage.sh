#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "usage: stage.sh STAMP INPUT... -- COMMAND... (an input is a file, or text after '=')" >&2
  exit 2
fi
shift

# Two makes on one build folder take turns, so neither sees the other's half-written stage.
mkdir -p "$(dirname "$stamp")"
exec 9> "$(dirname "$stamp")/.stage.lock"
flock 9

digest=$(
  for item in "${inputs[@]}"; do
    case $item in
      =*) printf 'text %s\n' "${item#=}" ;;
      *)
        if [ ! -f "$item" ]; then
          echo "stage.sh: input $item is missing" >&2
          exit 1
        fi
        printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -c1-64)"
        ;;
    esac
  done | sha256sum | cut -c1-64
)

# The stage is kept when its inputs hash as at its last successful run.
name=$(basename "$stamp" .done)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
echo "$name: running"
"$@"
echo "$digest" > "$stamp"
