#!/usr/bin/env bash
# ============================================================================
# mutant_runs.sh  Bench runs against listed RTL mutants
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

list=${MUTANT_LIST:-tests/mutants/list}
out=${MUTANT_DIR:-build/mutant_runs}
rm -rf "$out"
mkdir -p "$out"

# Bench sources
design=designs/gyre_ltx.json
mapfile -t rtl < <(python3 -c "import json,sys; [print(f) for f in json.load(open('$design'))['files']]")
mapfile -t bench < <(python3 -c "import json,sys; [print(f) for f in json.load(open('$design'))['bench']['files']]")
models=(models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeram_256x128.v models/fakeram7_256x32.v
        scripts/scan_sim/icg_cells.v)
if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ]; then
    echo "FAIL mutant runs: no sources in $design"
    exit 1
fi

# build NAME: the bench on the sources in $out/NAME/src
build() {
    local dir=$out/$1
    (cd "$dir/src" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
        --top-module gyre_ltx_tb --Mdir ../obj -o bench \
        -j "${MUTANT_THREADS:-4}" -Irtl/common -Irtl/link -Irtl/top -Itb \
        "${models[@]}" "${rtl[@]}" "${bench[@]}") > "$dir/build.log" 2>&1
}

# copy NAME: a copy of the sources to edit
copy() {
    mkdir -p "$out/$1/src"
    tar -cf - rtl models tb scripts/scan_sim/icg_cells.v | tar -xf - -C "$out/$1/src"
}

# run NAME PLUSARGS: the run's verdict line, BENCH PASS or the first BENCH FAIL
run() {
    local dir=$out/$1
    shift
    (cd "$dir/src" && timeout 300 ../obj/bench +verilator+seed+1 "$@" +period_ns=0.9804) > "$dir/run.log" 2>&1
    grep -m1 "BENCH FAIL" "$dir/run.log" || grep -m1 -x "BENCH PASS" "$dir/run.log" || echo "no verdict"
}

failed=0
mutants=0
while read -r patch plusargs; do
    case "$patch" in ""|\#*) continue ;; esac
    name=$(basename "$patch" .patch)
    mutants=$((mutants + 1))

    # The run passes on the RTL as it is
    if [ ! -d "$out/clean" ]; then
        copy clean
        if ! build clean; then
            echo "FAIL mutant runs: the bench does not build, log $out/clean/build.log"
            exit 1
        fi
    fi
    verdict=$(run clean $plusargs)
    if [ "$verdict" != "BENCH PASS" ]; then
        echo "FAIL mutant $name: $plusargs does not pass without it ($verdict)"
        failed=$((failed + 1))
        continue
    fi

    # The same run fails with the mutant in
    copy "$name"
    if ! patch -s -p1 -d "$out/$name/src" < "$patch"; then
        echo "FAIL mutant $name: $patch does not apply"
        failed=$((failed + 1))
        continue
    fi
    if ! build "$name"; then
        echo "FAIL mutant $name: the bench does not build with it, log $out/$name/build.log"
        failed=$((failed + 1))
        continue
    fi
    verdict=$(run "$name" $plusargs)
    case "$verdict" in
        *"BENCH FAIL"*) echo "PASS mutant $name: caught by $plusargs: $verdict" ;;
        *) echo "FAIL mutant $name: $plusargs does not catch it ($verdict)"
           failed=$((failed + 1)) ;;
    esac
done < "$list"

if [ "$mutants" -eq 0 ]; then
    echo "FAIL mutant runs: no mutant in $list"
    exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "MUTANT RUNS FAIL: $failed of $mutants"
    exit 1
fi
echo "MUTANT RUNS PASS: $mutants of $mutants caught"
