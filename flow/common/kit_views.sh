#!/bin/bash
# Run-time copies of the SRAM macro's views in build/kit

set -euo pipefail

sram=sky130_sram_2kbyte_1rw1r_32x512_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
out=${1:-build/kit}
mkdir -p "$out"

# Liberty
# The 0.04 ns max_transition on the address and mask buses stops repair_design
# at the slow corner (RSZ-0090), and no cell meets it. The copy drops it, and
# the constraints' own max transition applies there instead.
sed -e '/max_transition *: *0\.04 *;/d' "$kit/lib/${sram}_TT_1p8V_25C.lib" > "$out/${sram}_TT_1p8V_25C.lib"
if grep -q 'max_transition *: *0\.04' "$out/${sram}_TT_1p8V_25C.lib"; then
  echo "kit_views.sh: pin slew limit still in the Liberty copy" >&2
  exit 1
fi

# LEF
# The kit's LEF has no antenna values, so the router would not protect the
# macro's inputs. Each input pin gets a gate area of 0.06 um2.
awk '
  /^VERSION / { print "VERSION 5.7 ;"; next }
  { print }
  /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;"; inputs++ }
  END { if (inputs == 0) exit 1 }
' "$kit/lef/$sram.lef" > "$out/$sram.lef"

echo "kit_views.sh: $(grep -c ANTENNAGATEAREA "$out/$sram.lef") input pins annotated in $out/$sram.lef"
