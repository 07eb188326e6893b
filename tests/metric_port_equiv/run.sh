#!/usr/bin/env bash
# ============================================================================
# run.sh : faster metric port and stream buffer against the released RTL
# ============================================================================
# usage: run.sh [--fault]
# Work goes to build/metric_port_equiv, or to METRIC_PORT_EQUIV_WORK when set.
# Exits with 1 when a unit differs, and with 2 when a proof cannot run or
# does not finish. --fault breaks one line each of the faster metric port,
# the faster stream buffer and a copy of the engine. All three must be
# caught, and that run exits with 1.

set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

fault=0
while [ "$#" -gt 0 ]; do
  case $1 in
    --fault) fault=1; shift ;;
    *)       echo "metric_port_equiv: unknown argument $1" >&2; exit 2 ;;
  esac
done

for tool in yosys yosys-abc sby python3 timeout sed diff; do
  command -v "$tool" >/dev/null || { echo "metric_port_equiv: FAIL, $tool is not installed" >&2; exit 2; }
done
for variable in FLOW_HOME PDK_ROOT; do
  [ -n "${!variable:-}" ] || { echo "metric_port_equiv: FAIL, $variable is not set" >&2; exit 2; }
done

work=${METRIC_PORT_EQUIV_WORK:-build/metric_port_equiv}/normal
[ "$fault" = 1 ] && work=${METRIC_PORT_EQUIV_WORK:-build/metric_port_equiv}/fault
rm -rf "$work"
mkdir -p "$work"
[[ $work = /* ]] || work=$root/$work

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

for name in metric_port stream_buffer; do
  [ -f "rtl/fast/$name.sv" ] || { echo "metric_port_equiv: FAIL, rtl/fast/$name.sv is missing" >&2; exit 2; }
done
metric_port=$root/rtl/fast/metric_port.sv
stream_buffer=$root/rtl/fast/stream_buffer.sv
engine=$root/rtl/engine.sv

# A broken copy changes exactly one line.
break_copy() {
  local source=$1 pattern=$2 target=$3
  sed "$pattern" "$source" >"$target"
  local changed
  changed=$(diff "$source" "$target" | grep -c '^>' || true)
  [ "$changed" = 1 ] || { echo "metric_port_equiv: FAIL, the fault edit changed $changed lines of $source, not 1" >&2; exit 2; }
}
if [ "$fault" = 1 ]; then
  break_copy "$metric_port" 's/training_odd\[lane\] <= issue_training\[1\];/training_odd[lane] <= issue_training[0];/' \
    "$work/metric_port.sv"
  metric_port=$work/metric_port.sv
  break_copy "$stream_buffer" 's/    if (push) begin/    if (push || pop) begin/' "$work/stream_buffer.sv"
  stream_buffer=$work/stream_buffer.sv
  break_copy "$engine" 's/(~forward_metric_available | (~first & ~forward_llr_available))/(~first \& ~forward_llr_available)/' \
    "$work/engine.sv"
  engine=$work/engine.sv
fi

# The grade's engine: its design file, with the faster file of each unit
# that has one.
engine_files=$(python3 - "$root" "$stream_buffer" "$metric_port" "$engine" <<'EOF'
import json, os, sys
root, stream_buffer, metric_port, engine = sys.argv[1:]
chosen = {"stream_buffer.sv": stream_buffer, "metric_port.sv": metric_port, "engine.sv": engine}
files = []
for name in json.load(open(os.path.join(root, "design_fast.json")))["files"]:
    base = os.path.basename(name)
    faster = os.path.join(root, "rtl", "fast", base)
    files.append(chosen.get(base, faster if os.path.exists(faster) else os.path.join(root, name)))
print(" ".join(files))
EOF
)

# buffer sizes as the engine instantiates them
sizes=$(grep -o 'stream_buffer #(.WIDTH([0-9]*), .DEPTH([0-9]*))' "$engine" \
        | sed 's/.*WIDTH(\([0-9]*\)), .DEPTH(\([0-9]*\)).*/\1 \2/' | sort -u)
[ -n "$sizes" ] || { echo "metric_port_equiv: FAIL, no stream buffer in $engine" >&2; exit 2; }

sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Proof files
# ----------------------------------------------------------------------------

# Every proof runs PDR, which needs no induction depth.
proof_header() {
  printf '[options]\nmode prove\ntimeout 900\n\n[engines]\nabc pdr\n\n[script]\n'
}

# The macros become ports on both sides, so that both read the same data
# and every macro pin is compared in every cycle. Registers start at zero,
# which is the reset state of both ports.
{ proof_header; cat; } >"$work/metric_port.sby" <<EOF
read_liberty -lib $sram_lib
read_slang --top metric_port $root/rtl/metric_port.sv $root/rtl/cm_ram.sv
hierarchy -top metric_port
proc
flatten
expose -evert metric_port/c:*.u_macro
rename metric_port released_metric_port
design -stash released
read_liberty -lib $sram_lib
read_slang --top metric_port $metric_port $root/rtl/cm_ram.sv
hierarchy -top metric_port
proc
flatten
expose -evert metric_port/c:*.u_macro
design -copy-from released -as released_metric_port released_metric_port
select -assert-count 2 released_metric_port/i:u_even.u_macro.A_DOUT released_metric_port/i:u_odd.u_macro.A_DOUT
select -assert-count 2 metric_port/o:u_even.u_macro.A_MEN metric_port/o:u_odd.u_macro.A_MEN
miter -equiv -flatten -make_assert released_metric_port metric_port metric_port_pair
hierarchy -top metric_port_pair
setundef -zero -init
prep -top metric_port_pair
EOF

# one pair of stream buffers for each size
stream_checks=()
while read -r width depth; do
  check=stream_buffer_${width}x${depth}
  stream_checks+=("$check")
  { proof_header; cat; } >"$work/$check.sby" <<EOF
read_slang -G WIDTH=$width -G DEPTH=$depth --top stream_buffer $root/rtl/stream_buffer.sv
hierarchy -top stream_buffer
proc
rename stream_buffer released_stream_buffer
design -stash released
read_slang -G WIDTH=$width -G DEPTH=$depth --top stream_buffer $stream_buffer
hierarchy -top stream_buffer
proc
design -copy-from released -as released_stream_buffer released_stream_buffer
read_slang -G WIDTH=$width --top stream_buffer_pair $root/tests/metric_port_equiv/stream_buffer_pair.sv
prep -top stream_buffer_pair
EOF
done <<<"$sizes"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

declare -A verdict
status=0

record() {
  local check=$1 result=$2 log=$3
  verdict[$check]=$result
  case $result in
    FAIL)      status=1 ;;
    UNDECIDED) [ "$status" = 0 ] && status=2 ;;
  esac
  printf '%-22s %-9s %s\n' "$check" "$result" "${log#"$root"/}"
}

for check in metric_port "${stream_checks[@]}"; do
  log=$work/$check.log
  timeout 1200 sby -f -d "$work/$check" "$work/$check.sby" >"$log" 2>&1 || true
  if grep -q 'DONE (PASS, rc=0)' "$log"; then
    record "$check" PASS "$log"
  elif grep -qE 'returned FAIL|DONE \(FAIL' "$log"; then
    record "$check" FAIL "$log"
  else
    record "$check" UNDECIDED "$log"
  fi
done

# The faster stream buffer matches only while pop finds a word, which the
# engine's stall logic must ensure for every buffer.
log=$work/engine_pops.log
buffers=0
if EQUIV_WORK=$work EQUIV_FILES=$engine_files \
     timeout 900 yosys -q -l "$log" -c tests/metric_port_equiv/engine_pops.tcl >/dev/null 2>&1; then
  buffers=$(wc -l <"$work/buffers.txt")
fi
proven=$(grep -c 'SAT proof finished - no model found: SUCCESS!' "$log" || true)
if [ "$buffers" -gt 0 ] && [ "$proven" = "$buffers" ]; then
  record engine_pops PASS "$log"
elif grep -q 'model found: FAIL!' "$log"; then
  record engine_pops FAIL "$log"
else
  record engine_pops UNDECIDED "$log"
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ "$fault" = 1 ]; then
  caught=1
  for check in metric_port "${stream_checks[@]}" engine_pops; do
    [ "${verdict[$check]}" = FAIL ] || caught=0
  done
  if [ "$caught" = 1 ]; then
    echo "metric_port_equiv: FAIL at every broken copy, as intended"
    exit 1
  fi
  echo "metric_port_equiv: a broken copy was not caught" >&2
  exit 2
fi

if [ "$status" = 2 ]; then
  echo "metric_port_equiv: FAIL, a proof did not finish"
  exit 2
fi
if [ "$status" = 1 ]; then
  echo "metric_port_equiv: FAIL"
  exit 1
fi
echo "metric_port_equiv: PASS"
