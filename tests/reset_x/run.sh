#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset check of the control outputs in Icarus
# ============================================================================
# usage: run.sh [--netlist FILE] [--fault]
# The RTL is elaborated by Yosys first, because Icarus cannot read all of
# its SystemVerilog. --fault runs without a reset and must fail.

set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/lib/icarus_rtl.sh

netlist=""
fault=0
while [ "$#" -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --fault)   fault=1; shift ;;
    *)         echo "reset_x: unknown argument $1" >&2; exit 2 ;;
  esac
done

for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "reset_x: FAIL, $tool is not installed" >&2; exit 1; }
done

work=${FLOW_BUILD:-build/dill_det}/reset_x
mkdir -p "$work"
# Design under test
if [ -z "$netlist" ]; then
  netlist=$work/rtl.v
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  elaborate_rtl "$netlist" "$work/elaborate.log" $rtl
fi
[ -s "$netlist" ] || { echo "reset_x: FAIL, no netlist $netlist" >&2; exit 1; }

# Kit models
kit_models
iverilog -g2012 -gno-specify -I tests/lib -o "$work/reset_x.vvp" -s reset_x_tb \
  tests/reset_x/reset_x_tb.v "$netlist" "${KIT_MODELS[@]}" 2>&1 | grep -v "ifnone" || true
[ -s "$work/reset_x.vvp" ] || { echo "reset_x: FAIL, compile" >&2; exit 1; }

# Run
plusargs=()
[ "$fault" = 1 ] && plusargs+=(+skip_reset)
timeout 600 vvp -n "$work/reset_x.vvp" "${plusargs[@]}" >"$work/reset_x.log" 2>&1 || true
grep -E "^(PASS|FAIL)" "$work/reset_x.log" | head -n 12
if grep -q "^FAIL" "$work/reset_x.log" || ! grep -q "^PASS" "$work/reset_x.log"; then
  echo "reset_x: FAIL ($netlist)"
  exit 1
fi
echo "reset_x: PASS ($netlist)"
