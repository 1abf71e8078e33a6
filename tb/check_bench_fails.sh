#!/bin/bash
# Shows the testbench failing on a bad input: the block with its predictions one cycle late.
# Run from the repository root; works in build/tb2/bad. Exits 0 when the bench fails as it must.
set -euo pipefail

work=build/tb2/bad
rm -rf "$work"
mkdir -p "$work"

# The real top, renamed, under the bad wrapper of tests/cases
sed 's/^module gauge_drt\b/module gauge_drt_under_test/' rtl/gauge_drt.v > "$work/gauge_drt_under_test.v"
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/gauge_drt.v"))')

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
    -Wno-TIMESCALEMOD -Wno-ZERODLY -O1 -j 2 --Mdir "$work/obj" --top-module gauge_drt_tb -o bench -Itb -Irtl \
    "$work"/*.v $rtl tests/cases/late_prediction.v tb/gauge_drt_tb.sv > "$work/build.log" 2>&1

"$work/obj/bench" +test=throughput +period_ns=1.111 > "$work/run.log" 2>&1 || true
if grep -q "BENCH FAIL" "$work/run.log" && ! grep -q "BENCH PASS" "$work/run.log"; then
    grep -m 1 "ERROR" "$work/run.log"
    echo "the testbench fails on tests/cases/late_prediction.v, as it must"
else
    echo "the testbench did not fail on tests/cases/late_prediction.v"
    exit 1
fi
