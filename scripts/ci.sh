#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks that run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Cores of each sign-off run and threads of each flow step
jobs=${CI_JOBS:-8}
threads=${CI_THREADS:-4}

log_dir=build/ci
rm -rf $log_dir
mkdir -p $log_dir

# ============================================================================
# Steps
# ============================================================================

# Each step writes its own log, so that steps can run side by side.  Its
# result line is appended to the results file.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local status=passed
    echo "ci: $name started"
    if ! "$@" >$log_dir/$name.log 2>&1; then
        status=failed
    fi
    echo "$name $status $((SECONDS - start))" >>$log_dir/results
    echo "ci: $name $status after $((SECONDS - start)) s"
}

flow() {
    make --no-print-directory "$@" THREADS=$threads
}

# Sources, bench, mutants and coverage of one level
bench() {
    signoff run signoff/$1.toml --only lock,design,bench,mutants,coverage -j $jobs --out build/signoff/ci_$1
}

# Partition through detailed placement and its views from that database.
# Global placement alone leaves cells off the rows and inside the macros'
# keep-outs, which the floorplan check judges.  The top's synthesis reads
# the partition's Liberty view, so it follows.
flow_steps() {
    step link_place flow link-place
    step link_views flow link-views VIEW_SOURCE=4_place.odb

    step link_early signoff run signoff/gyre_link.toml --early build/gyre_link/4_place.odb -j $threads &
    step link_check flow link-check CHECK_ODB=build/gyre_link/4_place.odb &

    # Top: early sign-off on its netlist, floorplan check on its floorplan
    step top_synth flow top-synth
    step top_early signoff run signoff/gyre_ltx.toml --early build/gyre_ltx/synth.v -j $threads &
    step top_floorplan flow top-floorplan
    step top_check flow top-check CHECK_ODB=build/gyre_ltx/2_floorplan.odb
    wait
}

# ============================================================================
# Run
# ============================================================================

start=$SECONDS

step link_bench bench gyre_link &
step top_bench  bench gyre_ltx &
flow_steps &
wait

# Logs in a fixed order
order="link_bench top_bench link_place link_views link_early link_check top_synth top_early top_floorplan top_check"
for name in $order; do
    echo
    echo "ci: ---- $name ----"
    cat $log_dir/$name.log 2>/dev/null || echo "ci: $name left no log"
done

# Count
echo
passed=0
failed=0
failures=""
for name in $order; do
    read -r _ status seconds < <(grep "^$name " $log_dir/results 2>/dev/null || echo "$name missing -")
    if [ "$status" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    printf 'ci: %-14s %-7s %5s s\n' $name $status $seconds
done
echo "ci: $((SECONDS - start)) s in all"
if [ -n "$failures" ]; then
    echo "ci: failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
