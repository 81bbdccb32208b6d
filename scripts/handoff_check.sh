#!/bin/bash
# Read-back of the hand-off views: handoff_check.sh VIEWS OUT [LEVEL ...]

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 VIEWS OUT [LEVEL ...]" >&2
  exit 2
fi
views=$1
out=$2
shift 2
levels=${*:-clct_slice lipari_clct}
mkdir -p "$out"

# Views of a level: layout, netlist, Liberty and SPEF per corner, and the SDC
# files of its modes as its sign-off configuration lists them
level_views() {
  python3 - "$1" <<'EOF'
import os, sys, tomllib
level = sys.argv[1]
with open(f"signoff/{level}.toml", "rb") as handle:
    modes = tomllib.load(handle).get("mode", [])
if not modes:
    sys.exit(f"handoff_check: signoff/{level}.toml lists no modes")
views = [f"{level}.lef", "final.gds", "final.v"]
views += [f"{level}_{corner}.{kind}" for kind in ("lib", "spef") for corner in ("slow", "typical", "fast")]
views += sorted({os.path.basename(sdc) for mode in modes for sdc in mode["sdc"]})
print(" ".join(views))
EOF
}

# Presence
# A missing or empty view stops the check before anything is read.
missing=()
for level in $levels; do
  for view in $(level_views "$level"); do
    [ -s "$views/$level/$view" ] || missing+=("$level/$view")
  done
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "handoff_check: FAIL, views missing or empty in $views: ${missing[*]}" >&2
  exit 1
fi

# Read-back
# KLayout reads the LEF and GDS, OpenSTA the netlist with its Liberty and SPEF.
# Every level is read even when an earlier one fails.
failed=()
for level in $levels; do
  if ${PYTHON_EXE:-python3} scripts/handoff_layout.py "$views" "$level" > "$out/layout_$level.log" 2>&1; then
    tail -n 1 "$out/layout_$level.log"
  else
    grep 'handoff_layout:\|Error' "$out/layout_$level.log" | head -n 10 || true
    failed+=("$level:layout")
  fi
  if HANDOFF_VIEWS=$views HANDOFF_LEVEL=$level \
      sta -no_init -no_splash -threads 4 -exit scripts/handoff_timing.tcl > "$out/timing_$level.log" 2>&1; then
    tail -n 1 "$out/timing_$level.log"
  else
    grep 'handoff_timing:.*FAIL\|^Error' "$out/timing_$level.log" | head -n 10 || true
    failed+=("$level:timing")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "handoff_check: FAIL in ${failed[*]}, logs in $out" >&2
  exit 1
fi
echo "handoff_check: PASS, every view of $levels in $views read back, logs in $out"
