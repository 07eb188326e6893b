#!/usr/bin/env bash
# ============================================================================
# stage.sh : run a flow stage when its inputs changed
# ============================================================================
# usage: stage.sh NAME OUTPUT -- INPUT... -- COMMAND...
# A stage is skipped when its output exists and the hash of its inputs
# (file contents, not dates) equals the one stored beside the output.

set -euo pipefail

name=$1
output=$2
shift 2
[ "$1" = "--" ] && shift

inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

stamp="$output.hash"
digest=$(for file in "${inputs[@]}"; do
  if [ ! -e "$file" ]; then
    echo "stage $name: missing input $file" >&2
    exit 1
  fi
  printf '%s ' "$file"
  sha256sum <"$file"
done | sha256sum | cut -d' ' -f1)

if [ -e "$output" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $name: up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$output")"
log="$(dirname "$output")/$name.log"
echo "stage $name: running, log in $log"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
  tail -n 40 "$log" >&2
  echo "stage $name: failed" >&2
  exit 1
fi
[ -e "$output" ] || { echo "stage $name: no $output written" >&2; exit 1; }
echo "$digest" >"$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
