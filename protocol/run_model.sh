#!/bin/sh
# ============================================================================
# run_model.sh  Build and check one configuration of a Murphi model
# ============================================================================
#
# run_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", or text that the verifier must report for a
# counterexample. The result line goes to stdout and to BUILD/results.txt.

set -u

model=$1
name=$2
expect=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/protocol}
threads=${THREADS:-2}
limit=${TIMEOUT:-300}

mkdir -p "$build"
log=$build/$name.log

fail() {
    echo "$name  FAIL  $*" | tee -a "$build/results.txt"
    exit 1
}

command -v rumur >/dev/null || fail "rumur not installed"

# configuration by constant overrides
cp "$here/$model.m" "$build/$name.m" || fail "no model $model.m"
for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    count=$(grep -c -E "^  $key +: " "$build/$name.m")
    [ "$count" = 1 ] || fail "constant $key not found once"
    sed -i -E "s/^(  $key +: ).*;/\1$value;/" "$build/$name.m"
done

# generate, compile, check
rumur --threads "$threads" --deadlock-detection off \
      --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 \
    || fail "rumur could not generate the verifier"
gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    > "$build/$name.gcc.log" 2>&1 \
    || fail "verifier does not compile"

start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

[ "$status" = 124 ] && fail "timed out after $limit s"
states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$log" | tail -1)
[ -n "$states" ] || fail "no state count in $log (exit $status)"

if [ "$expect" = pass ]; then
    [ "$status" = 0 ] && grep -q "No error found" "$log" \
        || fail "$(grep -m1 -E 'failed|violated|not hit|out-of-range' "$log")"
    result=pass
else
    [ "$status" != 0 ] && grep -q -F "$expect" "$log" \
        || fail "expected counterexample \"$expect\" not found"
    result=counterexample
fi

line=$(printf '%-28s %-15s %10s states %5s s' "$name" "$result" "$states" "$seconds")
echo "$line" | tee -a "$build/results.txt"
