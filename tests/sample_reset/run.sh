#!/usr/bin/env bash
# ============================================================================
# run.sh : sample reset in traffic, RTL simulation in Icarus
# ============================================================================
# usage: run.sh [--design design.json|design_fast.json] [--fault]
# The RTL is elaborated and flattened by Yosys first, as for the four-state
# reset check. --fault elaborates a copy of the RTL in which the sample
# reset clears the sample domain's input registers and lost mark
# asynchronously from the pin, as before the synchronous clear, and must
# fail. A substitution that finds nothing to change stops the run (exit 2).

set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/lib/icarus_rtl.sh

design=design.json
fault=0
while [ "$#" -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --fault)  fault=1; shift ;;
    *)        echo "sample_reset: unknown argument $1" >&2; exit 2 ;;
  esac
done

for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "sample_reset: FAIL, $tool is not installed" >&2; exit 2; }
done

name=$(basename "$design" .json)
work=build/sample_reset/$name$([ "$fault" = 1 ] && echo _fault || true)
rm -rf "$work"
mkdir -p "$work"

# The core clock's half period follows the design's constraint.
half=$(python3 -c 'import json,sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0] / 2)' "$design")

rtl=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ "$fault" = 1 ]; then
  mkdir -p "$work/rtl"
  python3 tests/sample_reset/async_clear.py "$work/rtl" $rtl || exit 2
  rtl=$(for f in $rtl; do echo "$work/rtl/$(basename "$f")"; done)
fi

elaborate_rtl "$work/rtl.v" "$work/elaborate.log" $rtl || { echo "sample_reset: FAIL, elaboration" >&2; exit 2; }
kit_models
iverilog -g2012 -gno-specify -I tests/lib -DCLK_HALF="$half" -o "$work/sample_reset.vvp" -s sample_reset_tb \
  tests/sample_reset/sample_reset_tb.v "$work/rtl.v" "${KIT_MODELS[@]}" >"$work/compile.log" 2>&1 || true
[ -s "$work/sample_reset.vvp" ] || { grep -v ifnone "$work/compile.log" | head -n 20; echo "sample_reset: FAIL, compile" >&2; exit 2; }

timeout 900 vvp -n "$work/sample_reset.vvp" >"$work/sample_reset.log" 2>&1 || true
grep -E "^(PASS|FAIL)" "$work/sample_reset.log" | head -n 12
if grep -q "^FAIL" "$work/sample_reset.log" || ! grep -q "^PASS" "$work/sample_reset.log"; then
  echo "sample_reset: FAIL ($design$([ "$fault" = 1 ] && echo ', fault' || true))"
  exit 1
fi
echo "sample_reset: PASS ($design)"
