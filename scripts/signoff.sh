#!/usr/bin/env bash
# ============================================================================
# signoff.sh : full sign-off run and the project's own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/ldm}
logs=$build/logs
mkdir -p "$logs"

passed=""
failed=""

check() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@" > "$logs/signoff_$name.log" 2>&1; then
    passed="$passed $name"
    echo "=== $name: pass"
  else
    failed="$failed $name"
    echo "=== $name: FAIL (see $logs/signoff_$name.log)"
  fi
  tail -3 "$logs/signoff_$name.log"
}

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The views are built without being copied to views/, so that the sign-off
# command compares the committed views with these.
check build_views make -j3 build-views

# ---------------------------------------------------------------------------
# Sign-off command
# ---------------------------------------------------------------------------
# The verdict is the command's, under the release bars: nothing may be
# open, and the main figures must lie within 2% of runs/signoff.csv. The
# command refuses --record together with --release, so the record is
# written by a run of its own (make record) and committed before this one.
check signoff signoff run signoff/ldm.toml --release -j "${SIGNOFF_JOBS:-12}"
grep -E '^SIGNOFF ' "$logs/signoff_signoff.log" | tail -1

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
check reset_x     make check-reset-x
check sb_ports    make check-sb-ports
check latency     make check-latency
check vt_mix      make check-vt
check utilization make check-utilization
check floorplan   make check-floorplan
check scan_shift  make check-scan
check clock_tree  make check-clock
check idle_ratio  make check-idle
check views       make check-views

echo "passed:${passed:- none}"
echo "failed:${failed:- none}"
[ -z "$failed" ]
