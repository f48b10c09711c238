#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the back-end unit benches
# ============================================================================
# usage: tests/unit/back/run.sh [build directory] [bench ...]
# SEED sets both the vector and the simulation seed.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/back}
shift || true
benches=${*:-weight gold demapper deinterleave stream back}
seed=${SEED:-1}

rtl=(
  "$root/rtl/ldm_pkg.sv"
  "$root/rtl/ldm_gold.sv"
  "$root/rtl/ldm_weight.sv"
  "$root/rtl/ldm_demapper.sv"
  "$root/rtl/ldm_deinterleave.sv"
)

mkdir -p "$build"
failed=0
declare -A made

# bench name, testbench, run options
runs=(
  "weight weight"
  "gold gold"
  "demapper demapper"
  "demapper demapper +full"
  "deinterleave deinterleave"
  "stream deinterleave +full"
  "back back"
  "back back +resets"
)

for run in "${runs[@]}"; do
  read -r bench tb options <<< "$run"
  [[ " $benches " == *" $bench "* ]] || continue

  if [ -z "${made[$bench]:-}" ]; then
    python3 "$here/vectors.py" "$bench" "$build/$bench.vec" --seed "$seed"
    made[$bench]=1
  fi

  if [ -z "${made[tb_$tb]:-}" ]; then
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
      --top-module "tb_$tb" -Mdir "$build/obj_$tb" \
      "${rtl[@]}" "$here/tb_$tb.sv" > "$build/build_$tb.log" 2>&1
    made[tb_$tb]=1
  fi

  log="$build/run_$bench${options:+_${options#+}}.log"
  "$build/obj_$tb/Vtb_$tb" +vectors="$build/$bench.vec" +verilator+seed+"$seed" $options > "$log" 2>&1 || true

  if grep -q "^PASS tb_$tb" "$log"; then
    echo "$bench $options: $(grep -v '^-' "$log" | tail -2 | head -1)"
    echo "PASS $bench $options"
  else
    grep -v "^-" "$log" | tail -12
    echo "FAIL $bench $options"
    failed=1
  fi
done

exit $failed
