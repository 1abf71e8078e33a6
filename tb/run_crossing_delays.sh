#!/bin/bash
# Runs the core reset sweeps of DR-12 with delays on the three crossing paths (tests/cases/crossing_delays.sed) and
# the core's CTRL writes counted inside the design (tb/gauge_drt_crossing_tb.sv), which the sign-off bench cannot
# do. 1.1 ns stands for the 1.111 ns bound of each crossing path less a flop's setup. Run from the repository
# root; works in build/tb_crossing. Exits 0 when every run passes.
set -euo pipefail

work=build/tb_crossing
tb/bench_build.sh "$work" gauge_drt_crossing_tb tests/cases/crossing_delays.sed:rtl/gauge_drt.v \
    -- tb/gauge_drt_crossing_tb.sv
failures=0

# run NAME TEST WINDOW PLUSARGS...: the run must end in BENCH PASS. WINDOW is the fault window that the run must
# reach at one point or more (reset_then_write, write_then_reset), or "none".
run() {
    local name=$1 test=$2 window=$3 log start seconds count
    shift 3
    log="$work/$name.log"
    start=$(date +%s)
    timeout 120 "$work/obj/bench" "+test=$test" "$@" > "$log" 2>&1 || true
    seconds=$(( $(date +%s) - start ))
    echo "== $name: +test=$test $* (${seconds} s)"
    grep -E '^(NOTE.*points|NOTE crossing|NOTE clk|ERROR|BENCH)' "$log" || true
    if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
        echo "$name: the run failed (see $log)"
        failures=$((failures + 1))
        return
    fi
    if [ "$window" = reset_then_write ]; then
        count=$(sed -n 's/^NOTE crossing windows: \([0-9]*\) points where the core left reset.*/\1/p' "$log")
    elif [ "$window" = write_then_reset ]; then
        count=$(sed -n 's/^NOTE crossing windows: .*, \([0-9]*\) where it entered reset.*/\1/p' "$log")
    else
        count=none
    fi
    if [ -z "$count" ] || [ "$count" = 0 ]; then
        echo "$name: the run did not reach the $window window (see $log)"
        failures=$((failures + 1))
        return
    fi
    echo "$name: BENCH PASS"
}

# The default sweep reaches the window of the request and reset-level delays at one point only; the fine sweep
# reaches it at many
run sweep_no_delay apb_reset_sweep none +period_ns=1.111
run sweep_request_reset_level apb_reset_sweep none +period_ns=1.111 +request_delay_ns=1.1 +reset_level_delay_ns=1.1
run sweep_ack apb_reset_sweep none +period_ns=1.111 +ack_delay_ns=1.1
run sweep_all apb_reset_sweep none +period_ns=1.111 +request_delay_ns=1.1 +reset_level_delay_ns=1.1 +ack_delay_ns=1.1
run fine_no_delay apb_reset_fine none +period_ns=1.111
run fine_request_reset_level apb_reset_fine reset_then_write +period_ns=1.111 +request_delay_ns=1.1 +reset_level_delay_ns=1.1
run fine_ack apb_reset_fine none +period_ns=1.111 +ack_delay_ns=1.1
run fine_all apb_reset_fine reset_then_write +period_ns=1.111 +request_delay_ns=1.1 +reset_level_delay_ns=1.1 +ack_delay_ns=1.1
# At clk 1.111 ns no point reaches the acknowledge window (see test_apb_reset_fine); a 2.5 ns clk reaches it
run fine_ack_clk_2500ps apb_reset_fine write_then_reset +period_ns=2.5 +ack_delay_ns=1.1

if [ $failures -ne 0 ]; then
    echo "$failures crossing runs failed"
    exit 1
fi
echo "crossing delays: every run passes"
