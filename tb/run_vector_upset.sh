#!/bin/bash
# Runs +test=vector_upset, which needs a bit cleared inside a vector macro's model and so cannot be a run of the
# sign-off bench. Run from the repository root; works in build/tb_upset. Exits 0 when the run passes.
set -euo pipefail

work=build/tb_upset
tb/bench_build.sh "$work" gauge_drt_upset_tb -- tb/gauge_drt_upset_tb.sv
timeout 60 "$work/obj/bench" +test=vector_upset +period_ns=1.111 > "$work/run.log" 2>&1 || true
grep -E '^(NOTE|ERROR|SUMMARY)' "$work/run.log" || true
if grep -q '^BENCH PASS' "$work/run.log" && ! grep -q 'BENCH FAIL' "$work/run.log"; then
    echo "vector_upset: BENCH PASS"
else
    echo "vector_upset: the run failed (see $work/run.log)"
    exit 1
fi
