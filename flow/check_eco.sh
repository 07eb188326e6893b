#!/usr/bin/env bash
# ============================================================================
# check_eco.sh : the ECO's own checks against its base
# ============================================================================
# usage: check_eco.sh BASE_ODB ECO_ODB WORK_DIR

set -euo pipefail

base=$1
eco=$2
work=$3
mkdir -p "$work"

for side in base eco; do
  FACTS_DB=${!side} FACTS_OUT=$work/$side.facts \
    openroad -exit -no_init flow/lib/eco_facts.tcl >"$work/facts_$side.log" 2>&1 \
    || { tail -n 20 "$work/facts_$side.log" >&2; echo "check_eco: no facts from ${!side}" >&2; exit 1; }
done

python3 flow/check_eco.py "$work/base.facts" "$work/eco.facts" | tee "$work/check.txt"
exit "${PIPESTATUS[0]}"
