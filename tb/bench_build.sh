#!/bin/bash
# Builds the testbench with Verilator as the sign-off bench is built: tb/bench_build.sh FOLDER TOP [FILE.sed:RTL_FILE ...] [-- EXTRA.sv ...]
# Each FILE.sed edits a copy of one RTL file, which must change. Run from the repository root; the binary is FOLDER/obj/bench.
set -euo pipefail

work=$1
top=$2
shift 2
rm -rf "$work"
mkdir -p "$work/rtl"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    edit=${1%%:*}
    file=${1##*:}
    sed -f "$edit" "$file" > "$work/rtl/$(basename "$file")"
    if cmp -s "$file" "$work/rtl/$(basename "$file")"; then
        echo "$edit changes nothing in $file"
        exit 1
    fi
    rtl=${rtl/$file/$work/rtl/$(basename "$file")}
    shift
done
[ $# -gt 0 ] && shift

# Memory and clock-gate models from the kit, with the write corrected to replace the word
for macro in fakeram7_256x34 fakeram_256x64; do
    sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$work/$macro.v"
done
cat > "$work/ICGx1_ASAP7_75t_L.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -O1 -j "${THREADS:-2}" --Mdir "$work/obj" --top-module "$top" -o bench -Itb -Irtl \
    "$work"/*.v $rtl tb/gauge_drt_tb.sv "$@" > "$work/build.log" 2>&1 \
    || { grep -m 10 '%Error' "$work/build.log"; exit 1; }
