#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Every level to GDS, then sign-off and the own scripts
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# signoff.sh [--record]: --record renews runs/signoff.csv from this run
record=${1:-}
threads=${THREADS:-8}
# The top's flow and its second bin run alone on the machine once the
# partition's steps are done, and most of their time is detailed routing,
# which uses every thread that it is given: they take TOP_THREADS
top_threads=${TOP_THREADS:-$threads}
jobs=${SIGNOFF_JOBS:-8}

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "signoff: $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: $name FAILED"
    fi
}

# The partition first, since the top reads its routed views and GDS
step link_flow make --no-print-directory link-handoff THREADS="$threads"
# The top's flow reads only the partition's views and GDS, so it runs beside
# the partition's sign-off and second bin, with its output in a log of its
# own that is printed when it ends
top_flow_log=build/signoff_top_flow.log
echo "signoff: top_flow started beside the partition's steps, log $top_flow_log"
make --no-print-directory top-handoff THREADS="$top_threads" > "$top_flow_log" 2>&1 &
top_flow_pid=$!
step link_signoff signoff run signoff/gyre_link.toml -j "$jobs" $record

# The partition's second bin: ECO rounds on its signed-off database
step link_eco_flow make --no-print-directory link-eco-handoff THREADS="$threads"
step link_eco_signoff signoff run signoff/gyre_link_eco.toml -j "$jobs" $record

top_flow_wait() {
    wait "$top_flow_pid"
    local status=$?
    cat "$top_flow_log"
    return $status
}
step top_flow top_flow_wait
step top_signoff signoff run signoff/gyre_ltx.toml -j "$jobs" $record

# The top's second bin: ECO rounds on its signed-off database, which read
# the partition's ECO views.  They read only the flow's results, but they
# run after the top's sign-off and not beside it: a round's detailed route
# (about 27 GB) beside a top sign-off (the command itself held 9 GB, and
# its checks more) ran the machine's 47 GB out of memory (run signoff_4).
step top_eco_flow make --no-print-directory top-eco-handoff THREADS="$top_threads"
step top_eco_signoff signoff run signoff/gyre_ltx_eco.toml -j "$jobs" $record

# Own scripts on the routed databases and both levels' reports
step own_checks make --no-print-directory own-checks
step flat_timing env THREADS="$threads" bash scripts/flat_timing.sh

# The same on the second bin's databases.  The four-state check reads the
# synthesized netlist that both bins share, so it runs once, above.
step own_checks_eco make --no-print-directory own-checks CHECK_SUFFIX=_eco \
    OWN_CHECKS="scan-sim targets"
step flat_timing_eco env THREADS="$threads" TOP_OUT=build/signoff/gyre_ltx_eco \
    LINK_OUT=build/signoff/gyre_link_eco FLAT_DIR=build/flat_eco \
    FLAT_SDC_FUNC=constraints/gyre_ltx/eco_func.sdc bash scripts/flat_timing.sh

if [ -n "$failures" ]; then
    echo "signoff: failed:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
