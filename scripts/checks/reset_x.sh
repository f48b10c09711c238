#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset simulation, netlist or RTL
# ============================================================================
# usage: scripts/checks/reset_x.sh [netlist|rtl]
# NETLIST names another netlist than build/ldm/1_synth.v, RTL another
# directory than rtl/ for the files that design.json lists.

set -euo pipefail
cd "$(dirname "$0")/../.."

target=${1:-netlist}
netlist=${NETLIST:-build/ldm/1_synth.v}
rtl=${RTL:-rtl}
bench=tests/reset_x/ldm_reset_x_tb.sv
kit=${FLOW_HOME:-}/platforms/asap7/verilog

fail() {
  echo "reset_x $target: FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

seq_model=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macros=(fakeram7_2048x39 fakeram7_256x256)
for file in "$bench" "$seq_model" "$kit/${macros[0]}.v" "$kit/${macros[1]}.v"; do
  [ -f "$file" ] || fail "$file is missing"
done

work=$(mktemp -d "${TMPDIR:-/tmp}/reset_x.XXXXXX")
log=$work/simulation.log

# Icarus rejects the edge in the fakeram models' clock-to-output path, so
# they are read from copies with that one path made plain.
macro_models=()
for macro in "${macros[@]}"; do
  sed 's/(posedge clk \*> rd_out)/(clk *> rd_out)/' "$kit/$macro.v" > "$work/$macro.v"
  macro_models+=("$work/$macro.v")
done

# ---------------------------------------------------------------------------
# Design files
# ---------------------------------------------------------------------------
case "$target" in
  netlist)
    [ -f "$netlist" ] || fail "$netlist is missing (make synth)"
    cell_models=("$kit"/stdcell/asap7sc7p5t_*_RVT_*.v)

    # The kit has Verilog models for its RVT cells only. The LVT and SLVT
    # cells have the same functions, so their models are the RVT files with
    # the suffix renamed, written to the work directory and never kept.
    for flavour in L SL; do
      for model in "$kit"/stdcell/asap7sc7p5t_*_RVT_*.v; do
        copy=$work/$(basename "$model" .v)_$flavour.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
        cell_models+=("$copy")
      done
    done
    design=("$netlist" "${cell_models[@]}" "${macro_models[@]}")
    ;;
  rtl)
    mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    [ "${#rtl_files[@]}" -gt 0 ] || fail "design.json lists no RTL files"
    rtl_files=("${rtl_files[@]/#rtl\//$rtl/}")
    for file in "${rtl_files[@]}"; do
      [ -f "$file" ] || fail "$file is missing"
    done
    design=("${rtl_files[@]}" "$seq_model" "${macro_models[@]}")
    ;;
  *)
    fail "unknown target, use netlist or rtl"
    ;;
esac

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
echo "reset_x $target: building in $work"
if ! iverilog -g2012 -s ldm_reset_x_tb -o "$work/reset_x.vvp" "$bench" "${design[@]}" \
     > "$work/build.log" 2>&1; then
  grep -v '^.*: sorry: ifnone' "$work/build.log" | head -20
  fail "iverilog could not build the bench, see $work/build.log"
fi

status=0
timeout 1800 vvp -n "$work/reset_x.vvp" > "$log" 2>&1 || status=$?
grep -v 'warning: ce_in=1' "$log" | tail -12

[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $log"
[ "$(tail -1 "$log")" = "RESET_X PASS" ] || fail "control outputs unknown after reset, see $log"
echo "reset_x $target: pass"
