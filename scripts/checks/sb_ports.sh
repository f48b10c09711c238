#!/usr/bin/env bash
# ============================================================================
# sb_ports.sh : top-level bench with the symbol-buffer port check
# ============================================================================
# usage: scripts/checks/sb_ports.sh [test=workload ...]
# DAMAGE=reading runs a damaged copy of the RTL, which must fail.

set -euo pipefail
cd "$(dirname "$0")/../.."

damage=${DAMAGE:-}
check=tb/ldm_sb_port_check.sv
kit=${FLOW_HOME:-}/platforms/asap7/verilog
gate_model=tests/unit/front/ICGx1_ASAP7_75t_R.sv

fail() {
  echo "sb_ports: FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------
for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

macros=(fakeram7_2048x39 fakeram7_256x256)
for file in "$check" "$gate_model" "$kit/${macros[0]}.v" "$kit/${macros[1]}.v"; do
  [ -f "$file" ] || fail "$file is missing"
done

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' | grep -vx "$check")
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')

if [ "$#" -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    found=""
    for run in "${runs[@]}"; do
      [ "$(echo "$run" | sed 's/^+//; s/ +/,/g')" = "$name" ] && found=$run
    done
    [ -n "$found" ] || fail "design.json has no run $name"
    chosen+=("$found")
  done
  runs=("${chosen[@]}")
fi

work=build/sb_ports/${damage:-rtl}
rm -rf "$work"
mkdir -p "$work"

# The kit's SRAM models OR each write into the old word. The copies in the
# work directory replace the word, as the macros do.
macro_models=()
for macro in "${macros[@]}"; do
  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit/$macro.v" > "$work/$macro.v"
  grep -q "mem\[addr_in\] <= (wd_in);" "$work/$macro.v" || fail "the write of $macro's model was not found"
  macro_models+=("$work/$macro.v")
done

# ---------------------------------------------------------------------------
# Damaged copy
# ---------------------------------------------------------------------------
case "$damage" in
  "")
    ;;
  # the writer sees stage 1 a cycle late
  reading)
    mkdir -p "$work/rtl"
    cp rtl/*.sv "$work/rtl/"
    writer=$work/rtl/ldm_input_writer.sv
    sed -i 's/^  logic             reading;$/&\n  logic             reading_late;/' "$writer"
    sed -i 's/^    reading <= stage1_active;$/    reading_late <= stage1_active;\n    reading <= reading_late;/' "$writer"
    grep -q "reading <= reading_late;" "$writer" || fail "the writer's copy of stage1_active was not found"
    rtl_files=("${rtl_files[@]/#rtl\//$work/rtl/}")
    ;;
  *)
    fail "unknown DAMAGE $damage, use reading"
    ;;
esac

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# Plain -O0 because the bench's long test process takes minutes to build
# at -O1, more than its runs then save.
echo "sb_ports: building in $work"
if ! verilator --binary --timing --timescale 1ns/1ps -j 8 -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique --top-module "$bench_top" --Mdir "$work/obj" -o bench \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
     "${rtl_files[@]}" "$gate_model" "${macro_models[@]}" "${bench_files[@]}" "$check" \
     > "$work/build.log" 2>&1; then
  grep "%Error" "$work/build.log" | head -10
  fail "verilator could not build the bench, see $work/build.log"
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# runs side by side, then judged in order
names=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  names+=("$name")
  read -r -a words <<< "$run"
  (
    status=0
    timeout 600 "$work/obj/bench" "${words[@]}" "+period_ns=$period" > "$work/run.$name.log" 2>&1 || status=$?
    echo "$status" > "$work/run.$name.status"
  ) &
done
wait

failed=0
for name in "${names[@]}"; do
  log=$work/run.$name.log
  grep "symbol buffer .* read and written" "$log" | head -4 || true
  if [ "$(cat "$work/run.$name.status")" -ne 0 ] || grep -q "%Error" "$log" \
     || [ "$(grep -Ev '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1)" != "BENCH PASS" ]; then
    echo "sb_ports: $name fails, see $log"
    failed=$((failed + 1))
  else
    echo "sb_ports: $name passes"
  fi
done

[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
echo "sb_ports: pass, ${#runs[@]} runs"
