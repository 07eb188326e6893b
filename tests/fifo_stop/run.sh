#!/usr/bin/env bash
# ============================================================================
# run.sh : sample FIFO overflow against the length of a core clock stop
# ============================================================================
# usage: run.sh [--design design.json|design_fast.json]
# A measurement, not a check: it prints, for each number of sample words
# that arrive while the core clock is stopped, how many of the stops lost a
# word (1,600 stops at different lengths and restart phases), on the
# Yosys-flattened RTL in Icarus. The interface's FIFO figures come from it.

set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/lib/icarus_rtl.sh

design=design.json
while [ "$#" -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    *)        echo "fifo_stop: unknown argument $1" >&2; exit 2 ;;
  esac
done

work=build/fifo_stop/$(basename "$design" .json)
rm -rf "$work"
mkdir -p "$work"
half=$(python3 -c 'import json,sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0] / 2)' "$design")
rtl=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
elaborate_rtl "$work/rtl.v" "$work/elaborate.log" $rtl
kit_models
iverilog -g2012 -gno-specify -I tests/lib -DCLK_HALF="$half" -o "$work/fifo_stop.vvp" -s fifo_stop_tb \
  tests/fifo_stop/fifo_stop_tb.v "$work/rtl.v" "${KIT_MODELS[@]}" >"$work/compile.log" 2>&1 || true
[ -s "$work/fifo_stop.vvp" ] || { grep -v ifnone "$work/compile.log" | head -n 20; echo "fifo_stop: compile failed" >&2; exit 2; }
timeout 3600 vvp -n "$work/fifo_stop.vvp" >"$work/fifo_stop.log" 2>&1
grep -q '^DONE' "$work/fifo_stop.log" || { echo "fifo_stop: the run did not finish" >&2; exit 2; }
echo "fifo_stop: $design, clk half period $half ns"
grep '^STOP' "$work/fifo_stop.log"
