#!/usr/bin/env bash
# ============================================================================
# run.sh : faster recursion loops against the released RTL
# ============================================================================
# usage: run.sh [--fault]
# Work goes to build/acs_equiv, or to ACS_EQUIV_WORK when that is set.
# Exits with 1 when a unit differs, and with 2 when the check cannot run.
# --fault moves one saturation bound of the faster forward ACS (127 to 128)
# and drops the last-step test from the faster backward state register.
# Both copies must be caught, and that run exits with 1.

set -euo pipefail
cd "$(dirname "$0")/../.."

fault=0
while [ "$#" -gt 0 ]; do
  case $1 in
    --fault) fault=1; shift ;;
    *)       echo "acs_equiv: unknown argument $1" >&2; exit 2 ;;
  esac
done

for tool in yosys timeout sed diff; do
  command -v "$tool" >/dev/null || { echo "acs_equiv: FAIL, $tool is not installed" >&2; exit 2; }
done

work=${ACS_EQUIV_WORK:-build/acs_equiv}/normal
[ "$fault" = 1 ] && work=${ACS_EQUIV_WORK:-build/acs_equiv}/fault
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Faster files
# ----------------------------------------------------------------------------

# Both ACS units must have a faster file. A recursion without one is taken
# as released, and its proof then covers the faster ACS inside it.
for name in forward_acs backward_acs; do
  [ -f "rtl/fast/$name.sv" ] || { echo "acs_equiv: FAIL, rtl/fast/$name.sv is missing" >&2; exit 2; }
done
declare -A fast
for name in forward_acs backward_acs forward_recursion backward_recursion training_recursion; do
  fast[$name]=rtl/$name.sv
  [ -f "rtl/fast/$name.sv" ] && fast[$name]=rtl/fast/$name.sv
done

# A broken copy changes exactly one line.
break_copy() {
  local source=$1 pattern=$2 target=$3
  sed "$pattern" "$source" >"$target"
  local changed
  changed=$(diff "$source" "$target" | grep -c '^>' || true)
  [ "$changed" = 1 ] || { echo "acs_equiv: FAIL, the fault edit changed $changed lines of $source, not 1" >&2; exit 2; }
}
if [ "$fault" = 1 ]; then
  break_copy "${fast[forward_acs]}" "s/value > 10'sd127/value > 10'sd128/" "$work/forward_acs.sv"
  fast[forward_acs]=$work/forward_acs.sv
  [ "${fast[backward_recursion]}" = rtl/backward_recursion.sv ] \
    && { echo "acs_equiv: FAIL, rtl/fast/backward_recursion.sv is missing" >&2; exit 2; }
  break_copy "${fast[backward_recursion]}" "s/if (branch_valid \&\& !branch_last) begin/if (branch_valid) begin/" \
    "$work/backward_recursion.sv"
  fast[backward_recursion]=$work/backward_recursion.sv
fi

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# unit, method, released files, faster files
checks=(
  "forward_acs        miter     rtl/forward_acs.sv                             ${fast[forward_acs]}"
  "backward_acs       miter     rtl/backward_acs.sv                            ${fast[backward_acs]}"
  "forward_recursion  registers rtl/forward_acs.sv:rtl/forward_recursion.sv    ${fast[forward_acs]}:${fast[forward_recursion]}"
  "backward_recursion registers rtl/backward_acs.sv:rtl/backward_recursion.sv  ${fast[backward_acs]}:${fast[backward_recursion]}"
  "training_recursion registers rtl/backward_acs.sv:rtl/training_recursion.sv  ${fast[backward_acs]}:${fast[training_recursion]}"
)

declare -A verdict
status=0
for entry in "${checks[@]}"; do
  read -r unit method gold gate <<<"$entry"
  log=$work/$unit.log
  case $method in
    miter)     proven='SAT proof finished - no model found: SUCCESS!' ;;
    registers) proven='Equivalence successfully proven!' ;;
  esac
  if EQUIV_TOP=$unit EQUIV_METHOD=$method EQUIV_GOLD="${gold//:/ }" EQUIV_GATE="${gate//:/ }" \
       timeout 900 yosys -q -l "$log" -c tests/acs_equiv/equiv.tcl >/dev/null 2>&1 \
     && grep -qF "$proven" "$log" && ! grep -qE 'Found 0 \$equiv cells' "$log"; then
    verdict[$unit]=PASS
  elif grep -qE 'model found: FAIL!|unproven \$equiv|Found [0-9]+ unproven' "$log"; then
    verdict[$unit]=FAIL
    status=1
  else
    verdict[$unit]=UNDECIDED
    [ "$status" = 0 ] && status=2
  fi
  printf '%-19s %-9s %s\n' "$unit" "${verdict[$unit]}" "$(grep -h -m 1 -E '^ERROR' "$log" | cut -c1-120)"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ "$fault" = 1 ]; then
  if [ "${verdict[forward_acs]}" = FAIL ] && [ "${verdict[backward_recursion]}" = FAIL ]; then
    echo "acs_equiv: FAIL at both broken copies, as intended"
    exit 1
  fi
  echo "acs_equiv: a broken copy was not caught" >&2
  exit 2
fi

if [ "$status" = 2 ]; then
  echo "acs_equiv: FAIL, a proof did not finish, see $work/<unit>.log"
  exit 2
fi
if [ "$status" = 1 ]; then
  echo "acs_equiv: FAIL, see $work/<unit>.log"
  exit 1
fi
echo "acs_equiv: PASS"
