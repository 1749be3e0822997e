#!/usr/bin/env bash
# Run-time copies of the SRAM views for the flow
set -euo pipefail

out=$1
name=sky130_sram_1kbyte_1rw1r_32x256_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

# The 0.04 ns limit on addr0, addr1 and wmask0 stops repair_design at ss
# (RSZ-0090); the SDC sets the slew limit instead.
sed '/max_transition *: *0\.04 *;/d' "$kit/lib/${name}_TT_1p8V_25C.lib" > "$out/$name.lib"
if grep -q 'max_transition *: *0\.04' "$out/$name.lib"; then
    echo "kit_views.sh: pin limit still in $out/$name.lib" >&2
    exit 1
fi

python3 "$(dirname "$0")/antenna_lef.py" "$kit/lef/$name.lef" "$out/$name.lef"
