#!/usr/bin/env bash
# ============================================================================
# idle_ratio.sh : idle against full-load standard-cell power
# ============================================================================
# usage: scripts/checks/idle_ratio.sh
# NETLIST and DB name other inputs than build/ldm/6_final.v and 6_final.odb.
# SPEF gives extracted parasitics, else they are estimated from placement.
# WORK names another folder than build/ldm/idle_ratio, THREADS another
# thread count than 3. DAMAGE=1 swaps the two windows, DAMAGE=2 leaves the
# cells of u_idft out of the power by unit; both must fail.

set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/ldm/6_final.v}
database=${DB:-build/ldm/6_final.odb}
spef=${SPEF:-}
work=${WORK:-build/ldm/idle_ratio}
threads=${THREADS:-3}
damage=${DAMAGE:-0}

fail() {
  echo "idle_ratio: FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------
for tool in verilator openroad python3 tclsh; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -f "$database" ] || fail "database $database is missing"
[ -z "$spef" ] || [ -f "$spef" ] || fail "parasitics $spef are missing"

# bench top, files, timescale, workload plusargs and core_clk from design.json
mapfile -t bench < <(python3 - << 'EOF'
import json
design = json.load(open("design.json"))
bench = design["bench"]
workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
clock = design["clocks"][0]
print(bench["top"])
print(bench.get("timescale") or "1ns/1ps")
print(workload[0] if workload else "")
print(clock["port"])
print(clock["period_ns"])
print(" ".join(bench["files"]))
print(" ".join("+incdir+" + path for path in bench.get("inc") or []))
print(" ".join("+define+" + name for name in bench.get("defines") or []))
EOF
)
[ "${#bench[@]}" -eq 8 ] || fail "cannot read the bench from design.json"
bench_top=${bench[0]}
timescale=${bench[1]}
workload=${bench[2]}
clock_port=${bench[3]}
period_ns=${bench[4]}
read -r -a bench_files <<< "${bench[5]}"
read -r -a bench_options <<< "${bench[6]} ${bench[7]}"

[ -n "$workload" ] || fail "design.json lists no +test=workload run"
[ "$bench_top" = ldm_tb ] || fail "the driver expects the bench top ldm_tb, design.json names $bench_top"
for file in "${bench_files[@]}"; do
  [ -f "$file" ] || fail "bench file $file is missing"
done

macro_dir=$FLOW_HOME/platforms/asap7/verilog
macros=(fakeram7_2048x39 fakeram7_256x256)
for macro in "${macros[@]}"; do
  [ -f "$macro_dir/$macro.v" ] || fail "$macro_dir/$macro.v is missing"
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "idle_ratio: netlist $netlist, database $database, work in $work"

# ---------------------------------------------------------------------------
# Cell and macro models
# ---------------------------------------------------------------------------
# The cells are modelled from the TT Liberty that the power step reads.
mapfile -t liberty < <(tclsh << 'EOF'
source flow/ldm/setup.tcl
puts [join $cell_libs(typical) "\n"]
EOF
)
mapfile -t lefs < <(echo 'source flow/ldm/setup.tcl; puts [join $cell_lefs "\n"]' | tclsh)
[ "${#liberty[@]}" -gt 0 ] || fail "no TT Liberty found from flow/ldm/setup.tcl"

mkdir -p "$work/models"
python3 scripts/checks/liberty_models.py "$netlist" "$work/models/cells.v" "${liberty[@]}" \
  --lef "${lefs[@]}" || fail "cell models could not be written"

# The kit's fakeram model ORs each write into the old word. The copies
# store the written word, as the macro does.
macro_models=()
for macro in "${macros[@]}"; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$macro_dir/$macro.v" > "$work/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/$macro.v" || fail "write in the $macro model not found"
  macro_models+=("$work/models/$macro.v")
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# The build takes most of the run time, so an unchanged one is kept.
driver=scripts/checks/idle_ratio_main.cpp
sources=("${bench_files[@]}" "$netlist" "$work/models/cells.v" "${macro_models[@]}" "$driver")
options=(--cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style
         --timescale "$timescale" --top-module "$bench_top" -j "$threads" "${bench_options[@]}")
key=$( { verilator --version; echo "${options[*]}"; cat "${sources[@]}"; } | sha256sum | cut -d' ' -f1)
binary=$work/obj/V$bench_top

if [ -x "$binary" ] && [ "$(cat "$work/obj/build.key" 2> /dev/null)" = "$key" ]; then
  echo "idle_ratio: simulator unchanged, kept from an earlier run"
else
  echo "idle_ratio: building the gate-level simulator"
  rm -rf "$work/obj"
  if ! verilator "${options[@]}" -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1; then
    grep -E '%Error' "$work/build.log" | head -20
    fail "verilator could not build the bench on the netlist, see $work/build.log"
  fi
  echo "$key" > "$work/obj/build.key"
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# A run passes when its last line is BENCH PASS, with no BENCH FAIL, error
# or failed assertion.
check_run() {
  local log=$1 status=$2
  grep -E 'BENCH FAIL|%Error|Assertion failed' "$log" | head -10 || true
  [ "$status" -eq 0 ] || fail "simulation ended with status $status, see $log"
  ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log" || fail "the bench reports errors, see $log"
  [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] || fail "the run did not end with BENCH PASS, see $log"
}

read -r -a run_arguments <<< "$workload +period_ns=$period_ns"

# activity groups that the testbench's timing processes set, for the driver
groups=$(awk '
  /^VlCoroutine / { inside = 1 }
  inside && /^}/  { inside = 0 }
  inside {
    line = $0
    while (match(line, /__Vm_traceActivity\[[0-9]+U\] = 1U/)) {
      group = substr(line, RSTART + 19, RLENGTH - 19)
      sub(/U.*/, "", group)
      print group
      line = substr(line, RSTART + RLENGTH)
    }
  }' "$work"/obj/*.cpp | sort -un | paste -sd,)
[ -n "$groups" ] || groups=all

# The window times are printed at the end of the run, so a first run finds
# them and a second records the activity.
echo "idle_ratio: workload run ${run_arguments[*]}"
status=0
"$binary" "${run_arguments[@]}" > "$work/workload.log" 2>&1 || status=$?
check_run "$work/workload.log" "$status"
grep '^FIGURE' "$work/workload.log"

declare -A figures
for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
  figures[$name]=$(sed -n "s/^FIGURE $name \([0-9][0-9]*\)\$/\1/p" "$work/workload.log" | tail -1)
  [ -n "${figures[$name]}" ] || fail "no FIGURE $name in $work/workload.log"
done
load_start=${figures[load_start_ns]}
load_end=${figures[load_end_ns]}
idle_start=${figures[idle_start_ns]}
idle_end=${figures[idle_end_ns]}
[ "$load_start" -lt "$load_end" ] || fail "load window $load_start to $load_end ns is empty"
[ "$idle_start" -lt "$idle_end" ] || fail "idle window $idle_start to $idle_end ns is empty"

load_window=$load_start,$load_end
idle_window=$idle_start,$idle_end
if [ "$damage" = 1 ]; then
  echo "idle_ratio: DAMAGE=1, the load and idle windows are swapped"
  load_window=$idle_start,$idle_end
  idle_window=$load_start,$load_end
fi

echo "idle_ratio: activity of load $load_window ns and idle $idle_window ns"
rm -rf "$work/activity"
mkdir -p "$work/activity"
status=0
"$binary" "${run_arguments[@]}" +activity_dir="$work/activity" +load_ns="$load_window" \
  +idle_ns="$idle_window" +trace_activity="$groups" > "$work/activity.log" 2>&1 || status=$?
check_run "$work/activity.log" "$status"
diff <(grep '^FIGURE' "$work/workload.log") <(grep '^FIGURE' "$work/activity.log") > /dev/null \
  || fail "the recording run printed other figures than the first run"

# core_clk must run through both windows at the bench's period, within 1%.
for window in load idle; do
  saif=$work/activity/$window.saif
  [ -s "$saif" ] || fail "$saif is missing or empty"
  read -r duration toggles < <(awk -v port="$clock_port" '
    /^\(TIMESCALE/ { scale = $2; sub(/\)$/, "", scale) }
    /^\(DURATION/  { duration = $2; sub(/\)$/, "", duration) }
    $1 == "(" port && !found { toggles = $NF; gsub(/\)/, "", toggles); found = 1 }
    END {
      unit = scale; sub(/^[0-9]+/, "", unit); step = scale; sub(/[a-z]+$/, "", step)
      factor = (unit == "fs") ? 1e-6 : (unit == "ps") ? 1e-3 : (unit == "ns") ? 1 : 0
      print duration * step * factor, (found ? toggles : -1)
    }' "$saif")
  expected=$(awk -v ns="$duration" -v period="$period_ns" 'BEGIN { printf "%d", 2 * ns / period }')
  echo "idle_ratio: $window window ${duration} ns, $clock_port toggles $toggles of $expected"
  awk -v got="$toggles" -v want="$expected" 'BEGIN { exit !(want > 0 && got >= 0.99 * want && got <= 1.01 * want) }' \
    || fail "$clock_port does not run at ${period_ns} ns in the $window window"
done

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
echo "idle_ratio: power at the typical corner"
status=0
DB=$database SPEF=$spef ACTIVITY=$work/activity THREADS=$threads DAMAGE=$damage \
  openroad -no_init -no_splash -exit scripts/checks/idle_ratio.tcl > "$work/power.log" 2>&1 || status=$?
grep -v '^\[WARNING STA-1212\]' "$work/power.log" | sed -n '/^idle_ratio: /,$p'
if [ "$status" -ne 0 ]; then
  grep -q '^idle_ratio: FAIL' "$work/power.log" && exit 1
  grep -E '^\[ERROR|^Error' "$work/power.log" | head -5 || true
  fail "the power step ended with status $status, see $work/power.log"
fi
grep -qx 'idle_ratio: PASS' "$work/power.log" || fail "the power step gave no verdict, see $work/power.log"
