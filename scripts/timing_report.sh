#!/usr/bin/env bash
# ============================================================================
# timing_report.sh : timing of every corner and mode, one session each
# ============================================================================
# usage: STAGE=6_final [SPEF=FILE] [CORNERS="SS TT FF"] [MODES="func shift"]
#        [SESSIONS=3] scripts/timing_report.sh
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/ldm}
stage=${STAGE:-6_final}
corners=${CORNERS:-SS TT FF}
modes=${MODES:-func shift}
sessions=${SESSIONS:-3}

fail() {
  echo "timing_report: FAIL: $*"
  exit 1
}

[ -f "$build/$stage.odb" ] || fail "$build/$stage.odb does not exist"
mkdir -p "$build/logs" "$build/reports"

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# One corner and one mode for each session, as sign-off times them, each
# on one thread.
session() {
  local mode=$1 corner=$2
  local log=$build/logs/${stage}_timing_${mode}_$corner.log
  rm -f "$build/reports/${stage}_timing_${mode}_$corner.tsv" "$build/reports/${stage}_slew_${mode}_$corner.tsv"
  BUILD=$build STAGE=$stage MODE=$mode CORNER=$corner THREADS=1 \
    openroad -no_init -no_splash -exit flow/scripts/timing_report.tcl > "$log" 2>&1
  local status=$?
  echo "timing_report: $mode $corner finished with status $status, log $log"
  return $status
}

failed=0
running=0
for mode in $modes; do
  for corner in $corners; do
    session "$mode" "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "$sessions" ]; then
      wait -n || failed=1
      running=$((running - 1))
    fi
  done
done
while [ "$running" -gt 0 ]; do
  wait -n || failed=1
  running=$((running - 1))
done

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
echo ""
printf "%-6s %-6s %-6s %10s %11s %8s  %s\n" mode corner check "WNS (ps)" "TNS (ns)" failing "worst path"
for mode in $modes; do
  for corner in $corners; do
    table=$build/reports/${stage}_timing_${mode}_$corner.tsv
    if [ ! -f "$table" ] || [ "$(wc -l < "$table")" -ne 3 ]; then
      echo "timing_report: no figures for $mode $corner"
      failed=1
      continue
    fi
    tail -n +2 "$table" | while IFS=$'\t' read -r _ row_corner row_mode check wns tns count start end; do
      printf "%-6s %-6s %-6s %10s %11s %8s  %s to %s\n" "$row_mode" "$row_corner" "$check" "$wns" "$tns" "$count" "$start" "$end"
    done
  done
done

echo ""
printf "%-6s %-6s %12s %16s %14s  %s\n" mode corner "pins over" "clock slew (ps)" "clock > 60 ps" "worst clock pin"
for mode in $modes; do
  for corner in $corners; do
    table=$build/reports/${stage}_slew_${mode}_$corner.tsv
    if [ ! -f "$table" ] || [ "$(wc -l < "$table")" -ne 2 ]; then
      echo "timing_report: no slew figures for $mode $corner"
      failed=1
      continue
    fi
    tail -n +2 "$table" | while IFS=$'\t' read -r _ row_corner row_mode over clock clock_over pin; do
      printf "%-6s %-6s %12s %16s %14s  %s\n" "$row_mode" "$row_corner" "$over" "$clock" "$clock_over" "$pin"
    done
  done
done

[ "$failed" -eq 0 ] || fail "a session did not finish, see the logs in $build/logs"
echo "timing_report: $stage done, figures in $build/reports"
