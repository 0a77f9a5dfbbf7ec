#!/usr/bin/env bash
# ============================================================================
# round.sh  Sessions of one timing ECO round
# ============================================================================

set -euo pipefail

round=$(basename "$ECO_ROUND_SCRIPT" .tcl)
mkdir -p "$BUILD_DIR/reports" "$BUILD_DIR/logs"

# judge WHEN: each corner alone, as sign-off times it
judge() {
    for corner in $ECO_CORNERS; do
        ECO_STEP=judge ECO_JUDGE=$1 VIEW_CORNER=$corner FLOW_CORNERS= \
            $OPENROAD_RUN eco/scripts/round.tcl
    done
}

judge before
ECO_STEP=edit $OPENROAD_RUN eco/scripts/round.tcl

# Routing, again with the nets of pins that lost their access point
rm -f "$BUILD_DIR/reports/route_pins.txt"
attempts=4
for attempt in $(seq 1 $attempts); do
    log=$BUILD_DIR/logs/route_$attempt.log
    if ECO_STEP=route $OPENROAD_RUN eco/scripts/round.tcl > "$log" 2>&1; then
        grep -E "^$round:" "$log" || true
        echo "$round: routed in attempt $attempt, log $log"
        break
    fi
    pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    if [ -z "$pins" ] || [ "$attempt" -eq "$attempts" ]; then
        tail -n 30 "$log"
        echo "$round: routing failed in attempt $attempt, log $log" >&2
        exit 1
    fi
    echo "$pins" >> "$BUILD_DIR/reports/route_pins.txt"
    echo "$round: attempt $attempt found no access point at $(echo $pins | tr '\n' ' ')"
done

judge after
