#!/usr/bin/env bash
# ============================================================================
# check_floorplan_fault.sh : the floorplan check fails on a moved pin
# ============================================================================

set -euo pipefail

build=${FLOW_BUILD:-build/dill_det}
work=$build/check_fault
mkdir -p "$work"

DEF_FROM=$build/4_place.odb DEF_TO=$work/placed.def \
  openroad -exit -no_init flow/lib/write_def.tcl >"$work/write_def.log" 2>&1

# Move sample_valid east of sample_ctrl: a break of the north-edge order.
python3 - "$work/placed.def" "$work/moved_pin.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
def location(name):
    match = re.search(r"- %s \+ NET.*?(?:PLACED|FIXED) \( (\d+) (\d+) \)" % re.escape(name), text, re.S)
    return match
first, second = location("sample_valid"), location("sample_ctrl")
swapped = text[:first.start(1)] + second.group(1) + text[first.end(1):]
open(sys.argv[2], "w").write(swapped)
PYTHON

if CHECK_DESIGN=$work/moved_pin.def openroad -exit -no_init flow/check_floorplan.tcl >"$work/check.log" 2>&1; then
  echo "check_floorplan_fault: the check passed a DEF with a moved pin" >&2
  exit 1
fi
if ! grep -q "breaks the north-edge order" "$work/check.log"; then
  echo "check_floorplan_fault: the check failed for another reason" >&2
  tail -n 20 "$work/check.log" >&2
  exit 1
fi
grep '^FAIL' "$work/check.log"
echo "check_floorplan_fault: a moved pin fails the floorplan check, as it must"
