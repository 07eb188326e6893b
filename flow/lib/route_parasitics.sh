#!/usr/bin/env bash
# ============================================================================
# route_parasitics.sh : sign-off's extraction of the routed wires
# ============================================================================
# usage: route_parasitics.sh STAGE SPEF_DIR

set -euo pipefail

stage=$1
spef_dir=$2
build=${FLOW_BUILD:-build/dill_det}
out=$build/route_parasitics

signoff run "${FLOW_SIGNOFF:-signoff/dill_det.toml}" --only parasitics -D final="$stage" --out "$out"

mkdir -p "$spef_dir"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  ln -f "$out/parasitics/$corner.spef" "$spef_dir/$corner.spef"
done
