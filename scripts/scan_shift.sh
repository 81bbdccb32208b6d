#!/usr/bin/env bash
# Scan shift simulation of a final netlist: scripts/scan_shift.sh RUN TOP CHAINS_TSV NETLIST...
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 4 ]; then
  echo "usage: scripts/scan_shift.sh RUN TOP CHAINS_TSV NETLIST..." >&2
  exit 2
fi
run=$1
top=$2
chains=$3
shift 3
netlists=("$@")
out=build/scan_shift/$run
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

for file in "$chains" "${netlists[@]}" "$liberty"; do
  if [ ! -f "$file" ]; then
    echo "SCAN SHIFT FAIL: $file is missing" >&2
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# Cell models from the Liberty file. Yosys leaves out the clock gates, whose
# function Liberty gives as a clock-gating group, so tb/models supplies them.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $liberty; \
  write_verilog -noattr $out/cells.v" > /dev/null 2>&1 || {
  echo "SCAN SHIFT FAIL: Yosys does not read $liberty, see $out/cells.log" >&2
  exit 1
}

# Harness, chain table, empty tap and fill cells, and copies of the netlists
python3 scripts/scan_shift_dut.py --top "$top" --chains "$chains" --out "$out" \
  --models "$out/cells.v" tb/models/*.v -- "${netlists[@]}" | tee "$out/chains.log"

# Build
began=$(date +%s)
verilator --binary --timing -j 4 --build-jobs 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -O1 -CFLAGS -O1 \
  --top-module scan_shift_tb -Mdir "$out/obj" +incdir+"$out" \
  tb/scan_shift_tb.sv "$out/scan_shift_dut.sv" "$out/cells.v" "$out/scan_shift_fill.v" tb/models/*.v \
  "$out"/netlist_*.v > "$out/build.log" 2>&1 || {
  grep -m 10 '%Error' "$out/build.log" >&2 || tail -n 20 "$out/build.log" >&2
  echo "SCAN SHIFT FAIL: the netlist does not build in Verilator, see $out/build.log" >&2
  exit 1
}
echo "build: $(( $(date +%s) - began )) s"

# Verilator has two states, so unknowns are stood in for by three starts:
# every state element at 0, at 1 and at random. A bit that the chain does not
# flush then differs from the pattern in at least one of them.
status=0
for start in 0 1 2; do
  log=$out/run_start$start.log
  timeout 600 "$out/obj/Vscan_shift_tb" +verilator+rand+reset+$start +verilator+seed+$((start + 1)) \
    +seed=$((start + 1)) > "$log" 2>&1 || true
  echo "start state $start (0 zeros, 1 ones, 2 random)"
  grep -v '^- ' "$log"
  if [ "$(grep -c '^SCAN SHIFT PASS' "$log")" -ne 1 ] || grep -q 'SCAN SHIFT FAIL' "$log"; then
    status=1
  fi
done
exit $status
