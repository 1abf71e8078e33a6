#!/bin/sh
# Copies short excerpts of one finished `make signoff` into runs/, each with
# a header that names the run, the source file and this script.
#
#   scripts/run_excerpts.sh RUN NOTE BUILD_DIR
#
# RUN names the run (route-8), NOTE says how it was made (make signoff from
# a clean clone of b33ab60) and BUILD_DIR is that run's build folder. Writes
# runs/signoff_RUN.txt, runs/setup_ss_RUN.txt, runs/measures_RUN.txt,
# runs/clock_transition_RUN.txt, runs/integration_figures_RUN.txt,
# runs/clock_layers.txt and runs/layout_RUN.png. A source file that is missing stops the script with
# an error: no excerpt is written from nothing.
set -eu

if [ $# -ne 3 ]; then
    echo "usage: scripts/run_excerpts.sh RUN NOTE BUILD_DIR" >&2
    exit 2
fi
run=$1
note=$2
build=$3
out=runs
design=$build/gauge_drt

need() {
    for file in "$@"; do
        if [ ! -s "$file" ]; then
            echo "run_excerpts: $file is missing or empty" >&2
            exit 1
        fi
    done
}

signoff_log=$design/signoff_run.log
setup=$design/reports/setup_ss.txt
figures=$design/reports/integration_figures.txt
layers=$design/reports/clock_layers.txt
measures="$design/measures/utilization.txt $design/measures/clock_skew_slow.txt $design/measures/clock_skew_typical.txt $design/measures/clock_skew_fast.txt $design/measures/slvt.txt"
transitions=""
for corner in slow typical fast; do
    for mode in func shift; do
        transitions="$transitions $design/measures/clock_transition_${corner}_$mode.txt"
    done
done
picture=$design/reports/layout_routed.png
need "$signoff_log" "$setup" "$figures" "$layers" $measures $transitions "$picture"

# The whole sign-off run, long lines cut
{
    echo "# Excerpt: the whole sign-off run of $run ($note),"
    echo "# build/gauge_drt/signoff_run.log as written by make signoff-run; long lines cut at 400 characters."
    echo "# Made by scripts/run_excerpts.sh."
    cut -c1-400 "$signoff_log"
} > "$out/signoff_$run.txt"

# The setup report's head: groups and the worst paths
{
    echo "# Excerpt (first 80 lines) of build/gauge_drt/reports/setup_ss.txt of $run ($note)"
    echo "# Made by scripts/run_excerpts.sh."
    head -80 "$setup"
} > "$out/setup_ss_$run.txt"

# The own measures
{
    echo "# Own measures of $run ($note), build/gauge_drt/measures/ as written by make own-checks: utilization.txt, clock_skew_{slow,typical,fast}.txt, slvt.txt"
    echo "# Made by scripts/run_excerpts.sh."
    for file in $measures; do
        echo
        cat "$file"
    done
} > "$out/measures_$run.txt"

# The clock transition reports, whole: each lists its pins over the limit
{
    echo "# Clock transition at every clock net pin, $run ($note): build/gauge_drt/measures/clock_transition_{slow,typical,fast}_{func,shift}.txt as written by make own-checks"
    echo "# Made by scripts/run_excerpts.sh."
    for file in $transitions; do
        echo
        cat "$file"
    done
} > "$out/clock_transition_$run.txt"

# The integration figures, whole
{
    echo "# Copy of build/gauge_drt/reports/integration_figures.txt of $run ($note)"
    echo "# Made by scripts/run_excerpts.sh."
    cat "$figures"
} > "$out/integration_figures_$run.txt"

# The clock layer report: its header, every failing net and the summary
{
    echo "# Excerpts of build/gauge_drt/reports/clock_layers.txt of $run ($note): header, the failing trunk nets and the summary"
    echo "# Made by scripts/run_excerpts.sh."
    awk '/^net / { print; header = 1; next }
         !header { print; next }
         / (PASS|pass)$/ { next }
         { print }' "$layers"
} > "$out/clock_layers.txt"

cp "$picture" "$out/layout_$run.png"
echo "run_excerpts: wrote the excerpts of $run into $out/"
