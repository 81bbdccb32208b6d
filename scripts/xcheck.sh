#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus Verilog: scripts/xcheck.sh [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=build/xcheck
mkdir -p "$out"

shopt -s nullglob
rtl=("$rtl_dir"/*_pkg.sv)
for file in "$rtl_dir"/*.sv; do
  [[ $file == *_pkg.sv ]] || rtl+=("$file")
done
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "XCHECK FAIL: no RTL under $rtl_dir" >&2
  exit 1
fi

# Icarus does not parse every SystemVerilog construct of the RTL, so Yosys
# elaborates it first (processes only, no optimization) and writes plain Verilog.
yosys -q -l "$out/yosys.log" -p "read_verilog -lib tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_fd_sc_hd__sdlclkp_1.v; \
  read_slang --top lipari_clct --single-unit --keep-hierarchy --compat=vcs --ignore-assertions --ignore-timing ${rtl[*]}; \
  hierarchy -top lipari_clct; proc; bwmuxmap; bmuxmap; demuxmap; \
  write_verilog -noattr $out/lipari_clct.v" > /dev/null 2>&1 || {
  grep -m 5 -i error "$out/yosys.log" >&2 || true
  echo "XCHECK FAIL: Yosys does not read the RTL, see $out/yosys.log" >&2
  exit 1
}

# Flops, latches and SRAM words start unknown, as Icarus leaves them.
iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" "$out/lipari_clct.v" tb/models/*.v tb/xcheck_tb.sv > "$out/build.log" 2>&1 || {
  head -20 "$out/build.log" >&2
  echo "XCHECK FAIL: the elaborated RTL does not build in Icarus, see $out/build.log" >&2
  exit 1
}

timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
[ "$(grep -v '^\s*$' "$out/run.log" | grep -v 'finish called' | tail -1)" = "XCHECK PASS" ]
