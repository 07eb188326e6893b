#!/usr/bin/env bash
# ============================================================================
# handoff_spef.sh : sign-off's parasitics of one revision's database
# ============================================================================
# usage: handoff_spef.sh DATABASE CONFIG "NAME=VALUE..." SOURCE_DIR SPEF_DIR
# An empty SOURCE_DIR runs sign-off's extraction into SPEF_DIR/../signoff.

set -euo pipefail

database=$1
config=$2
variables=$3
source_dir=$4
spef_dir=$5

if [ -z "$source_dir" ]; then
  arguments=()
  for variable in $variables; do
    arguments+=(-D "$variable")
  done
  out=$(dirname "$spef_dir")/signoff
  signoff run "$config" --only parasitics "${arguments[@]}" -j "${HANDOFF_THREADS:-4}" --out "$out"
  source_dir=$out/parasitics
fi

# The sign-off report beside the SPEF files names the database that it
# extracted. Its hash must be that of the revision's database, or the views
# would mix two layouts.
python3 - "$(dirname "$source_dir")/report.json" "$database" <<'EOF'
import hashlib
import json
import sys

report, database = sys.argv[1:3]
try:
    inputs = json.load(open(report))["inputs"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"handoff_spef: cannot read the extracted database from {report}: {error}")
digest = hashlib.sha256()
with open(database, "rb") as channel:
    for block in iter(lambda: channel.read(1 << 24), b""):
        digest.update(block)
extracted = [name for name, value in inputs.items() if name.endswith(".odb")]
if not any(inputs[name] == digest.hexdigest() for name in extracted):
    sys.exit(f"handoff_spef: {report} extracted {', '.join(extracted) or 'no database'}, not {database}")
print(f"handoff_spef: {report} extracted {database}")
EOF

mkdir -p "$spef_dir"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  [ -s "$source_dir/$corner.spef" ] || { echo "handoff_spef: missing $source_dir/$corner.spef" >&2; exit 1; }
  ln -f "$source_dir/$corner.spef" "$spef_dir/$corner.spef" 2>/dev/null || cp "$source_dir/$corner.spef" "$spef_dir/$corner.spef"
done
