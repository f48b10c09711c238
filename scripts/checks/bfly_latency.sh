#!/usr/bin/env bash
# ============================================================================
# bfly_latency.sh : butterfly latency against the 12-cycle limit
# ============================================================================
# usage: scripts/checks/bfly_latency.sh
# RTL names another directory than rtl/ for the butterfly sources.

set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${RTL:-rtl}
bench=tests/bfly_latency/ldm_bfly_latency_tb.sv

fail() {
  echo "bfly_latency: FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"

sources=()
for module in ldm_pkg ldm_idft_booth ldm_idft_partial ldm_butterfly; do
  [ -f "$rtl/$module.sv" ] || fail "$rtl/$module.sv is missing"
  sources+=("$rtl/$module.sv")
done

work=$(mktemp -d "${TMPDIR:-/tmp}/bfly_latency.XXXXXX")

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
if ! verilator --binary --timing --assert -j 4 -Wno-fatal --top-module ldm_bfly_latency_tb \
     -Mdir "$work/obj" "${sources[@]}" "$bench" > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20
  fail "verilator could not build the bench, see $work/build.log"
fi

status=0
timeout 300 "$work/obj/Vldm_bfly_latency_tb" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"

[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
grep -qx 'BFLY_LATENCY PASS' "$work/run.log" || fail "a butterfly is above 12 cycles or incomplete"
echo "bfly_latency: pass"
