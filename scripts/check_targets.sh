#!/usr/bin/env bash
# ============================================================================
# check_targets.sh  Clock arrivals and targets of both levels
# ============================================================================
#
# scripts/check_targets.sh [STAGE]   (make targets)
# STAGE names the databases build/DESIGN/STAGE.odb, 7_final by default.
# CHECK_BUILD names another build folder with the same layout,
# SIGNOFF_DIR the folder that holds each level's signoff report.json,
# CHECK_TARGETS a few targets by pattern (all by default), CHECKS_DIR the
# folder of the results, and CHECK_SUFFIX=_eco the second bin's databases
# and reports (build/DESIGN_eco, SIGNOFF_DIR/DESIGN_eco), whose spare cells
# are compared with the base databases'.  In both bins the spare cells are
# compared with each level's placed database, build/DESIGN/4_place.odb.

set -u -o pipefail

stage=${1:-7_final}
threads=${THREADS:-2}
build=${CHECK_BUILD:-build}
checks=${CHECKS_DIR:-build/checks}
suffix=${CHECK_SUFFIX:-}
mkdir -p $checks

command -v openroad >/dev/null || { echo "FAIL targets: openroad is not on PATH"; exit 1; }

# The second bin is timed at its own period and constraints
setting() {
  awk -v name="$2" '$1 == name { print $3 }' $1
}
case $suffix in
  "")
    period=$(setting flow/gyre_ltx/config.mk CLOCK_PERIOD_PS)
    ;;
  _eco)
    period=$(setting eco/gyre_ltx/config.mk ECO_CLOCK_PERIOD_PS)
    ;;
  *)
    echo "FAIL targets: unknown CHECK_SUFFIX $suffix"
    exit 1
    ;;
esac
[ -n "$period" ] || { echo "FAIL targets: no clock period in the top's settings"; exit 1; }

level_settings() {
  if [ "$suffix" = _eco ]; then
    echo "CLOCK_PERIOD_PS=$(setting eco/$1/config.mk ECO_CLOCK_PERIOD_PS) SDC_FUNC=$(setting eco/$1/config.mk ECO_SDC_FUNC)"
  fi
}

# Clock arrivals, one session per level and corner
# A session that fails leaves no report, and its targets fail below.
designs="gyre_link gyre_ltx"
if [ -n "${CHECK_TARGETS:-}" ] && [[ "$CHECK_TARGETS" != *clocks_hierarchy* ]]; then
  designs=""
fi
for design in $designs; do
  for corner in SS FF; do
    report=$checks/clocks_${design}_$corner.txt
    rm -f $report
    CHECK_ODB=$build/$design$suffix/$stage.odb CLOCK_CORNER=$corner CLOCK_REPORT=$report \
      make --no-print-directory -f flow/level.mk DESIGN=$design THREADS=$threads \
        $(level_settings $design) \
        BLOCK_SLOW_LIBS="$(ls $build/gyre_link$suffix/views/gyre_link_SS.lib 2>/dev/null)" \
        BLOCK_FAST_LIBS="$(ls $build/gyre_link$suffix/views/gyre_link_FF.lib 2>/dev/null)" \
        run SCRIPT=scripts/check_clocks.tcl >$checks/clocks_${design}_$corner.log 2>&1 \
      || { rm -f $report; echo "clocks: $design $corner failed (see $checks/clocks_${design}_$corner.log)"; }
  done
done

TOP_ODB=$build/gyre_ltx$suffix/$stage.odb LINK_ODB=$build/gyre_link$suffix/$stage.odb \
TOP_BASE_ODB=$build/gyre_ltx/$stage.odb LINK_BASE_ODB=$build/gyre_link/$stage.odb \
TOP_PLACED_ODB=$build/gyre_ltx/4_place.odb LINK_PLACED_ODB=$build/gyre_link/4_place.odb \
CHECKS_DIR=$checks SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff} CHECK_STAGE=$stage CHECK_TARGETS="${CHECK_TARGETS:-}" \
CHECK_SUFFIX=$suffix CLOCK_PERIOD_PS=$period \
  openroad -exit -no_init -no_splash -threads $threads scripts/check_targets.tcl 2>&1 | tee $checks/targets.log \
  | grep -E '^(PASS|FAIL|TARGETS|clocks:)'
status=${PIPESTATUS[0]}
grep -q '^TARGETS PASS' $checks/targets.log && [ $status -eq 0 ]
