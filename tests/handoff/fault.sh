#!/usr/bin/env bash
# ============================================================================
# fault.sh : the port check on corrupted copies of the views
# ============================================================================
# usage: fault.sh VIEW_DIR WORK_DIR
# Each copy differs from the good views in one file, and the check must
# fail on it with the finding named beside it.

set -euo pipefail

views=$(realpath "$1")
work=$2
fast=dill_det_fast_1p32V_m40C.lib
slow=dill_det_slow_1p08V_125C.lib

tests/handoff/check_ports.py "$views" >/dev/null || { echo "handoff fault: the good views fail already" >&2; exit 1; }

# Copy with FILE corrupted by COMMAND, which reads the good file on stdin.
corrupt() {
  local name=$1 file=$2 expected=$3
  shift 3
  local copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  for view in "$views"/*; do
    ln -s "$view" "$copy/$(basename "$view")"
  done
  rm "$copy/$file"
  "$@" <"$views/$file" >"$copy/$file"
  if tests/handoff/check_ports.py "$copy" >"$copy.log" 2>&1; then
    echo "handoff fault: $name passed" >&2
    exit 1
  fi
  if ! grep -q -- "$expected" "$copy.log"; then
    echo "handoff fault: $name failed without '$expected'" >&2
    grep '^FAIL' "$copy.log" >&2
    exit 1
  fi
  echo "handoff fault: $name fails: $(grep -m 1 -- "$expected" "$copy.log")"
}

corrupt renamed dill_det.lef "1 ports missing (apr_tag)" \
  sed -e 's/^\(  PIN\|  END\) apr_tag$/\1 apr_tga/'
corrupt flipped "$fast" "ext_valid is input" \
  sed -e '/pin("ext_valid")/,/direction/s/direction : output/direction : input/'
corrupt swapped dill_det.lef "not in the interface's order" \
  sed -e 's/sample_i\[0\]$/sample_i[X]/; s/sample_i\[1\]$/sample_i[0]/; s/sample_i\[X\]$/sample_i[1]/'
corrupt slow_as_fast "$fast" "clock-to-output slow" \
  sed -e 's/dill_det_slow_1p08V_125C/dill_det_fast_1p32V_m40C/; s/nom_temperature *: 125.0/nom_temperature : -40.0/' \
      -e 's/nom_voltage *: 1.08/nom_voltage : 1.32/; s/voltage_map (VDD, 1.08)/voltage_map (VDD, 1.32)/' "$views/$slow"

echo "handoff fault: every corrupted copy fails, as it must"
