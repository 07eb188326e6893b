#!/usr/bin/env bash
# ============================================================================
# check_eco_fault.sh : the ECO checks fail on a damaged copy
# ============================================================================

set -euo pipefail

base=${ECO_BASE:-build/dill_det}
build=${ECO_BUILD:-build/dill_det_eco}
work=$build/eco_checks_fault
mkdir -p "$work"

FAULT_FROM=$build/8_final.odb FAULT_TO=$work/damaged.odb \
  openroad -exit -no_init flow/lib/eco_fault.tcl >"$work/fault.log" 2>&1 \
  || { tail -n 20 "$work/fault.log" >&2; echo "check_eco_fault: no damaged copy" >&2; exit 1; }

if flow/check_eco.sh "$base/8_final.odb" "$work/damaged.odb" "$work/check" >/dev/null; then
  echo "check_eco_fault: the checks passed the damaged copy" >&2
  exit 1
fi

# Each check must fail on its own fault.
status=0
for failure in "FAIL cells:" "FAIL hold:" "FAIL macros:" "FAIL grid: Metal1" "FAIL grid: Metal5"; do
  if ! grep -q "^$failure" "$work/check/check.txt"; then
    echo "check_eco_fault: no '$failure' line on the damaged copy" >&2
    status=1
  fi
done

# The moved cells must show in the cell count.
moved=$(sed -n 's/^eco_fault: moved \([0-9]*\) cells$/\1/p' "$work/fault.log")
if [ -z "$moved" ] || ! grep -q "^eco_check: cells .*, $moved moved:" "$work/check/check.txt"; then
  echo "check_eco_fault: the cell count does not show the ${moved:-0} moved cells" >&2
  status=1
fi
grep '^eco_check: cells' "$work/check/check.txt"
grep '^FAIL' "$work/check/check.txt"
[ "$status" -eq 0 ] || exit 1
echo "check_eco_fault: every check fails on the damaged copy, as it must"
