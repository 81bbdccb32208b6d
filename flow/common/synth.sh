#!/bin/bash
# ORFS synthesis of one level into build/LEVEL/synth.v
# Usage: synth.sh LEVEL CONFIG

set -euo pipefail

level=$1
config=$2
project=$(pwd)
work=$project/build/$level/orfs
results=$work/results/sky130hd/$level/base
reports=$work/reports/sky130hd/$level/base
orfs=(make --no-print-directory -C "$FLOW_HOME"
  PROJECT_DIR="$project"
  WORK_HOME="$work"
  DESIGN_CONFIG="$project/$config")

"${orfs[@]}" clean_synth
"${orfs[@]}" do-yosys-canonicalize do-yosys

# Black boxes
# Yosys writes a black box's own parameters onto its instances, which
# OpenSTA cannot read, and the hardened block takes no parameter anyway.
blackboxes=$("${orfs[@]}" print-SYNTH_BLACKBOXES | sed -n 's/^SYNTH_BLACKBOXES: *//p')
python3 - "$results/1_2_yosys.v" "build/$level/synth.v" $blackboxes <<'PYTHON'
import re
import sys

source, target, *blackboxes = sys.argv[1:]
netlist = open(source).read()
for name in blackboxes:
    netlist, count = re.subn(r"^(\s*%s) #\(.*?\n\s*\) (\S+ \()" % re.escape(name), r"\1 \2",
                             netlist, flags=re.M | re.S)
    print(f"synth.sh: {count} instances of {name} written without parameters")
open(target, "w").write(netlist)
PYTHON
cp "$reports/synth_stat.txt" "build/$level/synth_stat.txt"
cp "$work/logs/sky130hd/$level/base/1_2_yosys.log" "build/$level/synth.log"
