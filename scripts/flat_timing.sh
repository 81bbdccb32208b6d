#!/bin/bash
# Flat timing sessions of lipari_clct: flat_timing.sh SLICE_RUN TOP_RUN OUT [MODE:CORNER ...]

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 SLICE_RUN TOP_RUN OUT [MODE:CORNER ...]" >&2
  exit 2
fi
slice=$1
top=$2
out=$3
shift 3
sessions=${*:-func:slow func:fast shift:slow shift:fast}
mkdir -p "$out"

# SDC files of a mode, as a level's sign-off configuration lists them:
# mode_sdc MODE [LEVEL]
mode_sdc() {
  python3 - "$1" "${2:-lipari_clct}" <<'EOF'
import sys, tomllib
mode, level = sys.argv[1:]
with open(f"signoff/{level}.toml", "rb") as handle:
    modes = {entry["name"]: entry["sdc"] for entry in tomllib.load(handle).get("mode", [])}
if mode not in modes:
    sys.exit(f"flat_timing: no mode {mode} in signoff/{level}.toml")
print(" ".join(modes[mode]))
EOF
}

# Partition budgets, one short session a mode
failed=()
for mode in $(printf '%s\n' $sessions | sed 's/:.*//' | sort -u); do
  if ! BUDGET_NETLIST=$slice/layout/final.v BUDGET_SDC=$(mode_sdc "$mode" clct_slice) BUDGET_MODE=$mode \
      BUDGET_TABLE=$out/budgets_$mode.tsv \
      sta -no_init -no_splash -threads 4 -exit scripts/slice_budgets.tcl > "$out/budgets_$mode.log" 2>&1; then
    grep 'slice_budgets:\|^Error' "$out/budgets_$mode.log" | head -n 5 || true
    rm -f "$out/budgets_$mode.tsv"
    failed+=("budgets:$mode")
  fi
done

# Sessions
# Each session has its own log, and every session runs even when an earlier
# one misses, so that the clock report covers all of them.
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  # FLAT_MODE_SDC replaces the mode's list in every session, for the fault runs.
  sdc=${FLAT_MODE_SDC:-$(mode_sdc "$mode")}
  if FLAT_SLICE=$slice FLAT_TOP=$top FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc \
      FLAT_REPORT=$out/${mode}_$corner FLAT_BUDGETS=$out/budgets_$mode.tsv \
      sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1; then
    tail -n 1 "$out/${mode}_$corner.log"
  else
    grep '^MISS\|^Error\|flat_timing:' "$out/${mode}_$corner.log" | head -n 20 || true
    failed+=("$session")
  fi
done

# Clock report
tables=()
for session in $sessions; do
  table=$out/${session%:*}_${session#*:}_clock.tsv
  [ -s "$table" ] && tables+=("$table")
done
if [ ${#tables[@]} -gt 0 ]; then
  awk 'FNR > 1 || NR == 1' "${tables[@]}" > "$out/clock_report.tsv"
else
  rm -f "$out/clock_report.tsv"
fi

# Budget table
if ! python3 scripts/flat_budgets.py "$out" "$slice" "$top" $sessions; then
  failed+=("budget table")
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "flat_timing: FAIL in ${failed[*]}" >&2
  exit 1
fi
echo "flat_timing: PASS in $sessions, clock report in $out/clock_report.tsv, budgets in $out/budgets.rst"
