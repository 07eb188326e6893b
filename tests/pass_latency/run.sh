#!/usr/bin/env bash
# ============================================================================
# run.sh : port latencies of pass starts, measured in the testbench
# ============================================================================
# usage: run.sh [--config signoff/dill_det.toml] [--period NS]
# A measurement, not a check. Sign-off's bench check runs first, in a folder
# of its own, for its model file and Verilator command; the bench is then
# built again with pass_latency_monitor.sv bound into dill_det, and its
# workload, order and random runs print one line for each pass start. The
# summary gives, for first passes and for later ones, the edges from the
# event that made the slot ready to the rise of status_pass.

set -euo pipefail
cd "$(dirname "$0")/../.."

config=signoff/dill_det.toml
period=8.695
while [ "$#" -gt 0 ]; do
  case $1 in
    --config) config=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    *)        echo "pass_latency: unknown argument $1" >&2; exit 2 ;;
  esac
done

work=$PWD/build/pass_latency/$(basename "$config" .toml)
rm -rf "$work"
mkdir -p "$work"
signoff run "$config" --only design,bench --out "$work/signoff" >"$work/signoff.log" 2>&1 ||
  { tail -n 5 "$work/signoff.log"; echo "pass_latency: the bench check failed" >&2; exit 2; }
command=$(sed -E "s#--Mdir [^ ]+#--Mdir $work/obj#" "$work/signoff/bench/build.log.cmd")
[[ $command == *"--Mdir $work/obj"* ]] || { echo "pass_latency: no --Mdir in the bench command" >&2; exit 2; }
command="$command $PWD/tests/pass_latency/pass_latency_monitor.sv"
bash -c "$command" >"$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; exit 2; }
make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >"$work/compile.log" 2>&1 ||
  { tail -n 20 "$work/compile.log"; exit 2; }
for test in workload order "random +seed=7"; do
  log="$work/run_${test%% *}.log"
  "$work/obj/bench" +verilator+seed+1 +test=$test +period_ns="$period" >"$log" 2>&1 ||
    { tail -n 5 "$log"; echo "pass_latency: bench run $test failed" >&2; exit 2; }
done
python3 - "$work" <<'PY'
import collections, glob, sys
rows = []
for path in sorted(glob.glob(sys.argv[1] + "/run_*.log")):
    for line in open(path):
        if line.startswith("LATENCY"):
            f = line.split()
            rows.append(dict(first=int(f[2]), apr=int(f[4]), reads=int(f[6]), free=int(f[8]), fall=int(f[10])))
if not rows:
    sys.exit("pass_latency: no pass start was measured")
# Idle engines: the last pass ended before the event that made the slot ready.
later = collections.Counter((r["apr"], r["reads"]) for r in rows
                            if not r["first"] and r["apr"] >= 0 and r["fall"] > r["apr"])
first = collections.Counter(r["free"] for r in rows
                            if r["first"] and r["free"] >= 0 and r["fall"] > r["free"] and r["free"] < 50)
print(f"pass_latency: {len(rows)} pass starts")
print("later passes with idle engines, (edges from the 256th a-priori beat, extrinsic read cycles between): count")
for key, count in sorted(later.items()):
    print(f"  {key}: {count}")
print("first passes with idle engines within 50 edges of the last beat of a final stream, edges: count")
for key, count in sorted(first.items()):
    print(f"  {key}: {count}")
PY
