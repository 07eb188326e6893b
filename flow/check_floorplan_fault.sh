#!/usr/bin/env bash
# ============================================================================
# check_floorplan_fault.sh : floorplan check fails on a moved pin or wider die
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

# Widen the die by a tenth: the outline is then over a fixed outline's
# area limit, or off the ratio of an outline sized by utilization.
python3 - "$work/placed.def" "$work/wide_die.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
wider = "DIEAREA ( 0 0 ) ( %d %s ) ;" % (int(match.group(1)) * 11 // 10, match.group(2))
open(sys.argv[2], "w").write(text[:match.start()] + wider + text[match.end():])
PYTHON

if CHECK_DESIGN=$work/wide_die.def openroad -exit -no_init flow/check_floorplan.tcl >"$work/check_wide.log" 2>&1; then
  echo "check_floorplan_fault: the check passed a DEF with a wider die" >&2
  exit 1
fi
if ! grep -q "^FAIL.*outline" "$work/check_wide.log"; then
  echo "check_floorplan_fault: the wider die failed for another reason" >&2
  tail -n 20 "$work/check_wide.log" >&2
  exit 1
fi
grep '^FAIL.*outline' "$work/check_wide.log"
echo "check_floorplan_fault: a wider die fails the floorplan check, as it must"
