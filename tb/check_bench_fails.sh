#!/bin/bash
# Shows the testbench failing on each bad input of tests/cases: the block with its predictions one cycle late,
# the RTL edits of the review cases, the edits that choose the next queue entry at another edge than the
# specification states, and the edits that stand for surviving mutants. Run from the repository root; works in
# build/tb2/bad. Exits 0 when every run fails as it must.
set -euo pipefail

work=build/tb2/bad
rm -rf "$work"
mkdir -p "$work"
failures=0
# Bad inputs built and run at once (BAD_JOBS, default 1); each build takes two threads
jobs=${BAD_JOBS:-1}
names=()

# check_one NAME TEST PATTERN TOP BUILD_ARGUMENTS...: the run must end in BENCH FAIL and print PATTERN; writes
# "caught" or "missed" and a line of explanation to $work/NAME.verdict. TEST may be followed by extra plusargs,
# separated by spaces; they come first on the command line, so a +period_ns among them is the one taken.
check_one() {
    local name=$1 test=${2%% *} pattern=$3 top=$4 log
    local -a extra
    read -r -a extra <<< "${2#"$test"}"
    shift 4
    log="$work/$name/run.log"
    if ! tb/bench_build.sh "$work/$name" "$top" "$@" > "$work/$name.build" 2>&1; then
        printf 'missed\n%s: the bench with this bad input was not built: %s\n' "$name" "$(head -c 400 "$work/$name.build")" \
            > "$work/$name.verdict"
        return
    fi
    timeout 120 "$work/$name/obj/bench" "+test=$test" "${extra[@]}" +period_ns=1.111 > "$log" 2>&1 || true
    if grep -q "BENCH FAIL" "$log" && ! grep -q "^BENCH PASS" "$log" && grep -q "$pattern" "$log"; then
        printf 'caught\n%s: +test=%s fails as it must: %s\n' "$name" "$test" "$(grep -m 1 "$pattern" "$log")" > "$work/$name.verdict"
    else
        printf 'missed\n%s: +test=%s did not fail with "%s" (see %s)\n' "$name" "$test" "$pattern" "$log" > "$work/$name.verdict"
    fi
}

# expect_failure NAME TEST PATTERN TOP BUILD_ARGUMENTS...: check_one, started when fewer than BAD_JOBS run
expect_failure() {
    names+=("$1")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    check_one "$@" &
}

# The real top, renamed, under the bad wrapper of tests/cases
echo 's/^module gauge_drt\b/module gauge_drt_under_test/' > "$work/rename_top.sed"
expect_failure late_prediction throughput "^ERROR" gauge_drt_tb \
    "$work/rename_top.sed:rtl/gauge_drt.v" -- tests/cases/late_prediction.v

# Review cases, each on an RTL copy edited to bring the fault back
expect_failure init_sweep_keeps_tags core_reset_loss "predicted not clean, expected clean" gauge_drt_tb \
    tests/cases/init_sweep_keeps_tags.sed:rtl/drt_ctrl.v
expect_failure request_taken_after_reset apb_reset_sweep "PSLVERR, yet the write took effect" gauge_drt_tb \
    tests/cases/request_taken_after_reset.sed:rtl/drt_regs.v
expect_failure victim_gather_ungated queue "starts the wrong region" gauge_drt_tb \
    tests/cases/victim_gather_ungated.sed:rtl/drt_merge.v
expect_failure empty_entry_kept vector_upset "expected release of probe" gauge_drt_upset_tb \
    tests/cases/empty_entry_kept.sed:rtl/drt_cleanq.v -- tb/gauge_drt_upset_tb.sv

# The APB side's rule before it waited for two core reset samples, with the crossing paths delayed: a core reset
# that ends just before the write's request arrives, and a reset that begins at the write's edge (which a clk of
# 1.111 ns cannot show: the acknowledge crosses before the next pclk edge)
expect_failure abandon_on_one_reset_sample "apb_reset_fine +request_delay_ns=1.1 +reset_level_delay_ns=1.1" \
    "PSLVERR, yet the core performed the write" gauge_drt_crossing_tb tests/cases/crossing_delays.sed:rtl/gauge_drt.v \
    tests/cases/abandon_on_one_reset_sample.sed:rtl/drt_apb.v -- tb/gauge_drt_crossing_tb.sv
expect_failure abandon_on_one_reset_sample_ack "apb_reset_fine +ack_delay_ns=1.1 +period_ns=2.5" \
    "PSLVERR, yet the core performed the write" gauge_drt_crossing_tb tests/cases/crossing_delays.sed:rtl/gauge_drt.v \
    tests/cases/abandon_on_one_reset_sample.sed:rtl/drt_apb.v -- tb/gauge_drt_crossing_tb.sv

# The edge at which the next queue entry is chosen: other orders that the specification rules out
expect_failure choice_includes_entering queue "starts the wrong region" gauge_drt_tb \
    tests/cases/choice_includes_entering.sed:rtl/drt_cleanq.v
expect_failure choice_repeated_while_blocked queue "starts the wrong region" gauge_drt_tb \
    tests/cases/choice_repeated_while_blocked.sed:rtl/drt_cleanq.v

# Mutants that survived the sign-off bench, each made by hand
expect_failure line_pair_counted_once queue "stopped before its last line" gauge_drt_tb \
    tests/cases/line_pair_counted_once.sed:rtl/drt_cleanq.v
expect_failure eviction_under_allocation_way7 hazards "predicted clean, expected not clean" gauge_drt_tb \
    tests/cases/eviction_under_allocation_way7.sed:rtl/drt_merge.v
expect_failure empty_entry_taken_again vector_upset "expected release of probe" gauge_drt_upset_tb \
    tests/cases/empty_entry_taken_again.sed:rtl/drt_cleanq.v -- tb/gauge_drt_upset_tb.sv
expect_failure empty_entry_flag_inverted vector_upset "expected release of probe" gauge_drt_upset_tb \
    tests/cases/empty_entry_flag_inverted.sed:rtl/drt_cleanq.v -- tb/gauge_drt_upset_tb.sv
expect_failure owned_parity_ignored registers "none of the socket's own ways" gauge_drt_tb \
    tests/cases/owned_parity_ignored.sed:rtl/drt_way.v
expect_failure second_slot_socket_bit0 hazards "starts the wrong region" gauge_drt_tb \
    tests/cases/second_slot_socket_bit0.sed:rtl/drt_ingress.v
expect_failure request_address_bit7_low registers "APB access to unmapped 200 completed without PSLVERR" gauge_drt_tb \
    tests/cases/request_address_bit7_low.sed:rtl/drt_apb.v

wait
for name in "${names[@]}"; do
    if [ ! -f "$work/$name.verdict" ]; then
        echo "$name: no verdict"
        failures=$((failures + 1))
        continue
    fi
    tail -n +2 "$work/$name.verdict"
    if [ "$(head -n 1 "$work/$name.verdict")" != "caught" ]; then
        failures=$((failures + 1))
    fi
done

if [ $failures -ne 0 ]; then
    echo "$failures bad inputs were not caught"
    exit 1
fi
echo "the testbench fails on every bad input, as it must"
