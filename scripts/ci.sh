#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
  fi
}

verdict() {
  local log="$1"
  tail -1 "$log"
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks() {
  signoff run signoff/ldm.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff-ci/function > build/signoff-ci/function.log 2>&1
  verdict build/signoff-ci/function.log
}

early_checks() {
  signoff run signoff/ldm.toml --early build/ldm/3_3_scan_chains.odb > build/signoff-ci/early.log 2>&1
  verdict build/signoff-ci/early.log
}

mkdir -p build/signoff-ci

# ---------------------------------------------------------------------------
# Model, function and bench
# ---------------------------------------------------------------------------
step model        python3 model/ldm_model.py
step function     function_checks
step sb-ports     make check-sb-ports
step sb-ports-fault make check-sb-ports-fault

# ---------------------------------------------------------------------------
# Flow through placement
# ---------------------------------------------------------------------------
step flow         make ci-flow
step early        early_checks
step floorplan    make check-floorplan
step floorplan-fault make check-floorplan-fault
step sram-derate  make check-sram-derate
step sram-derate-fault make check-sram-derate-fault

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
