#!/bin/bash
# Model checks: [OUT=folder] scripts/model_check.sh [all|unit|models|bad_inputs|xcheck|trace] (default all, OUT build/model)
set -uo pipefail

cd "$(dirname "$0")/.."
OUT=${OUT:-build/model}
THREADS=${THREADS:-2}
PYTHON=${PYTHON:-python3}
DESIGN=${DESIGN:-design.json}
mkdir -p "$OUT"

SIM_MODELS="tests/sim/fakeram7_256x34.v tests/sim/fakeram_256x64.v tests/sim/ICGx1_ASAP7_75t_L.v"
BROKEN_TAG_MODEL=tests/cases/model_xcheck_broken_fakeram7_256x34.v

design() {
    "$PYTHON" -c "import json; d = json.load(open('$DESIGN')); print($1)"
}

report() {
    echo "model_check: $1 $2"
}

# Model unit tests
unit() {
    "$PYTHON" -m model.test_model > "$OUT/unit.log" 2>&1
    local status=$?
    tail -n 1 "$OUT/unit.log"
    return $status
}

# Macro and clock gate models against their Liberty function
models() {
    iverilog -g2012 -o "$OUT/sim_models.vvp" -s sim_models_tb $SIM_MODELS tests/sim/sim_models_tb.v \
        || return 1
    vvp -n "$OUT/sim_models.vvp" > "$OUT/sim_models.log" 2>&1
    grep '^SIMMODEL' "$OUT/sim_models.log"
    grep -q '^SIMMODEL PASS' "$OUT/sim_models.log" && ! grep -q '^SIMMODEL FAIL' "$OUT/sim_models.log"
}

# Bench workload run in Verilator, trace checked by the model
trace() {
    local rtl top bench plusargs seconds includes
    rtl=$(design '" ".join(d["files"])') || return 1
    top=$(design 'd["bench"]["top"]') || return 1
    bench=$(design '" ".join(d["bench"]["files"])') || return 1
    plusargs=$(design '" ".join(d["bench"]["plusargs"])') || return 1
    seconds=$(design 'd["bench"]["seconds"]') || return 1
    includes=$(design '" ".join(sorted({"-I" + f.rsplit("/", 1)[0] for f in d["bench"]["files"]} | {"-I" + i for i in d["bench"]["inc"] + d["inc"]}))') || return 1
    for file in $bench $rtl $SIM_MODELS; do
        [ -f "$file" ] || { echo "missing $file"; return 1; }
    done

    # Unassigned and initial values random, so that read data used when X shows up as wrong data
    verilator --binary --timing -j "$THREADS" --top-module "$top" -Mdir "$OUT/verilator" -o bench \
        --x-assign unique --x-initial unique -Wno-fatal $includes \
        $bench $rtl $SIM_MODELS > "$OUT/verilator_build.log" 2>&1 \
        || { grep -m 20 '%Error' "$OUT/verilator_build.log" || tail -n 20 "$OUT/verilator_build.log"; return 1; }

    timeout $((seconds * 5)) "$OUT/verilator/bench" $plusargs +trace +verilator+rand+reset+2 +verilator+seed+7 \
        > "$OUT/workload.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        tail -n 20 "$OUT/workload.log"
        echo "bench exit status $status"
        return 1
    fi
    # Queue depth: the top's parameter, as the design is built
    local depth
    depth=$(sed -n 's/^ *parameter CQ_DEPTH *= *\([0-9]*\).*/\1/p' rtl/gauge_drt.v)
    if [ -z "$depth" ]; then
        echo "no CQ_DEPTH parameter in rtl/gauge_drt.v"
        return 1
    fi
    "$PYTHON" model/check_trace.py --cq-depth "$depth" --log "$OUT/workload.log" > "$OUT/check_trace.log" 2>&1
    status=$?
    head -n 40 "$OUT/check_trace.log"
    return $status
}

# Four-state check of the control outputs in Icarus; $1 replaces the tag macro model
xcheck() {
    local tag_model=${1:-tests/sim/fakeram7_256x34.v} name=${2:-xcheck} rtl
    rtl=$(design '" ".join(d["files"])') || return 1
    iverilog -g2012 -o "$OUT/$name.vvp" -s drt_xcheck_tb \
        "$tag_model" tests/sim/fakeram_256x64.v tests/sim/ICGx1_ASAP7_75t_L.v tests/sim/drt_xcheck_tb.v $rtl \
        > "$OUT/$name.build.log" 2>&1 \
        || { grep -m 20 'error' "$OUT/$name.build.log" || tail -n 20 "$OUT/$name.build.log"; return 1; }
    timeout 600 vvp -n "$OUT/$name.vvp" > "$OUT/$name.log" 2>&1
    grep '^XCHECK' "$OUT/$name.log" | head -n 12
    grep -q '^XCHECK PASS' "$OUT/$name.log" && ! grep -q '^XCHECK FAIL' "$OUT/$name.log"
}

# Both checks must fail on their bad inputs, for the reason the input was made for
expect_failure() {
    local what=$1 log=$2 pattern=$3
    shift 3
    if "$@" > "$log" 2>&1; then
        echo "$what passed its bad input"
        return 1
    fi
    if ! grep -q "$pattern" "$log"; then
        echo "$what failed without '$pattern' (see $log)"
        return 1
    fi
    echo "$what fails as it should: $(grep -m 1 "$pattern" "$log")"
}

bad_inputs() {
    local failures=0 case
    expect_failure "check_trace on model_bad.trace" "$OUT/model_bad.trace.log" '^MISMATCH' \
        "$PYTHON" model/check_trace.py tests/cases/model_bad.trace || failures=$((failures + 1))
    expect_failure "check_trace on model_bad_line.trace" "$OUT/model_bad_line.trace.log" '^UNPARSED' \
        "$PYTHON" model/check_trace.py tests/cases/model_bad_line.trace || failures=$((failures + 1))
    expect_failure "four-state check with $BROKEN_TAG_MODEL" "$OUT/xcheck_broken.out" '^XCHECK FAIL' \
        xcheck "$BROKEN_TAG_MODEL" xcheck_broken || failures=$((failures + 1))
    for case in tests/cases/model_basic.trace tests/cases/model_reset.trace; do
        if ! "$PYTHON" model/check_trace.py "$case" > "$OUT/$(basename "$case").log" 2>&1; then
            echo "check_trace fails on the good trace $case"
            failures=$((failures + 1))
        fi
    done
    [ $failures -eq 0 ]
}

steps=${1:-all}
[ "$steps" = all ] && steps="unit models bad_inputs xcheck trace"
result=0
for step in $steps; do
    case $step in
        unit|models|trace|xcheck|bad_inputs) ;;
        *) echo "unknown step $step"; exit 2 ;;
    esac
    echo "== $step"
    if $step; then
        report PASS "$step"
    else
        report FAIL "$step"
        result=1
    fi
done
exit $result
