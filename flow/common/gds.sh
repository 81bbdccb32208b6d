#!/bin/bash
# GDS from a routed DEF: gds.sh DESIGN DEF OUT LEF... -- GDS...
# The cells' and macros' layouts are merged in by KLayout. The technology file
# names every LEF by its absolute path, since paths relative to another
# folder than the DEF's lose the signal vias with only a warning.

set -euo pipefail

design=$1
def=$2
out=$3
shift 3
lefs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  lefs+=("$(realpath "$1")")
  shift
done
shift
gds_files=()
for file in "$@"; do
  gds_files+=("$(realpath "$file")")
done

platform=$FLOW_HOME/platforms/sky130hd
work=$(dirname "$out")/gds
mkdir -p "$work"
cp "$platform/lef/sky130_fd_sc_hd.tlef" "$work/tech.lef"

$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sky130hd.lyt" \
  --output "$work/$design.lyt" \
  --lef-files "$work/tech.lef" "$platform/lef/sky130_fd_sc_hd_merged.lef" "${lefs[@]}" \
  --reference-dir "$(dirname "$(realpath "$def")")"

klayout -zz -rd design_name="$design" \
  -rd in_def="$(realpath "$def")" \
  -rd in_files="$platform/gds/sky130_fd_sc_hd.gds ${gds_files[*]}" \
  -rd seal_file="" \
  -rd out_file="$(realpath -m "$out")" \
  -rd tech_file="$work/$design.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$work/$design.log"

if grep -q -i "warning.*via\|error" "$work/$design.log"; then
  echo "gds: warnings or errors while streaming $design (above)" >&2
  exit 1
fi
$PYTHON_EXE flow/common/gds_check.py "$out" "$design"
