#!/usr/bin/env bash
# ============================================================================
# run_stage.sh  Run one flow stage when its inputs' content changed
# ============================================================================
#
# run_stage.sh STAGE OUTPUT INPUT... -- COMMAND...
#
# The stamp holds the sha256 over every input file's content and the stage
# settings (STAGE_SETTINGS). File dates are never used.

set -euo pipefail

stage=$1
output=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "run_stage.sh: no command for stage $stage" >&2
    exit 2
fi
shift

# Input hash
for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "[$stage] missing input $file" >&2
        exit 1
    fi
done
hash=$(
    for file in "${inputs[@]}"; do
        printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
    printf '%s\n' "${STAGE_SETTINGS:-}"
)
hash=$(printf '%s' "$hash" | sha256sum | cut -d' ' -f1)

stamp_dir=$BUILD_DIR/stamps
stamp=$stamp_dir/$stage.sha256
mkdir -p "$stamp_dir" "$BUILD_DIR/logs" "$BUILD_DIR/reports"

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "[$stage] up to date ($output)"
    exit 0
fi

# Run
rm -f "$stamp" "$output"
log=$BUILD_DIR/logs/$stage.log
echo "[$stage] running, log $log"
start=$(date +%s)
set +e
"$@" > "$log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
echo "$seconds" > "$BUILD_DIR/logs/$stage.seconds"

if [ $status -ne 0 ] || [ ! -f "$output" ]; then
    tail -n 30 "$log" >&2
    echo "[$stage] FAILED after ${seconds} s (exit $status), see $log" >&2
    rm -f "$output"
    exit 1
fi

# Tool errors that do not set the exit status, and constraints that name
# nothing or cannot apply
fatal='^\[ERROR|^ERROR:|^\[WARNING STA-[0-9]+\] .*(not found|no valid objects|not allowed)'
if grep -E "$fatal" "$log" > /dev/null; then
    grep -E "$fatal" "$log" | head -n 20 >&2
    echo "[$stage] FAILED: errors or unmatched constraints in $log" >&2
    rm -f "$output"
    exit 1
fi

echo "$hash" > "$stamp"
echo "[$stage] done in ${seconds} s"
