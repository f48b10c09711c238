#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation through every chain
# ============================================================================
# usage: scripts/checks/scan_shift.sh
# NETLIST and CHAINS name other files than build/ldm/6_final.v and
# build/ldm/scan_chains.txt. DAMAGE=1 swaps the scan inputs of two flops in
# a copy of the netlist, so that the chains they sit on must fail.

set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/ldm/6_final.v}
chains=${CHAINS:-build/ldm/scan_chains.txt}
damage=${DAMAGE:-0}
bench=tb/ldm_scan_shift_tb.sv
kit=${FLOW_HOME:-}/platforms/asap7

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------
for tool in verilator tclsh python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "$netlist is missing"
[ -f "$chains" ] || fail "$chains is missing"
[ -f "$bench" ] || fail "$bench is missing"

work=$(mktemp -d "${TMPDIR:-/tmp}/scan_shift.XXXXXX")
echo "scan_shift: $netlist with $chains, working in $work"

# ---------------------------------------------------------------------------
# Chain lengths
# ---------------------------------------------------------------------------
# Chains 0 to 15 shift on core_clk and chain 16 on apb_clk. Positions of a
# chain must run from 0 without a gap.
if ! awk '
  /^#/ || NF == 0 { next }
  NF != 4 { print "line " NR " has " NF " fields"; bad = 1; next }
  {
    chain = $1
    expected = (chain == 16) ? "apb_clk" : "core_clk"
    if (chain !~ /^[0-9]+$/ || chain > 16) { print "line " NR " names chain " chain; bad = 1; next }
    if ($2 != expected) { print "chain " chain " is listed on " $2 ", expected " expected; bad = 1 }
    if (seen[chain, $3]++) { print "chain " chain " lists position " $3 " twice"; bad = 1 }
    count[chain]++
    if ($3 + 1 > top[chain]) top[chain] = $3 + 1
  }
  END {
    for (chain in count) {
      if (top[chain] != count[chain]) { print "chain " chain " has " count[chain] " flops but its last position is " top[chain] - 1; bad = 1 }
    }
    exit bad
  }' "$chains" > "$work/chains.log"; then
  cat "$work/chains.log"
  fail "$chains is not a valid chain list"
fi

awk '/^#/ || NF == 0 { next } { count[$1]++ } END { for (chain = 0; chain < 17; chain++) printf "%x\n", count[chain] + 0 }' \
  "$chains" > "$work/lengths.hex"

# ---------------------------------------------------------------------------
# Damaged copy
# ---------------------------------------------------------------------------
# The flops in the middle of the first two chains listed exchange their SI
# nets, which joins the head of each chain to the tail of the other.
design=$netlist
if [ "$damage" = 1 ]; then
  design=$work/damaged.v
  if ! python3 - "$netlist" "$chains" "$design" > "$work/damage.log" 2>&1 <<'EOF'
import re
import sys

netlist_file, chains_file, output_file = sys.argv[1:]

members = {}
for line in open(chains_file):
    fields = line.split()
    if len(fields) != 4 or line.startswith("#"):
        continue
    members.setdefault(fields[0], {})[int(fields[2])] = re.sub(r"\\(.)", r"\1", fields[3])
if len(members) < 2:
    sys.exit("fewer than two chains to damage")

picked = []
for chain in list(members)[:2]:
    flops = members[chain]
    picked.append(flops[len(flops) // 2])

text = open(netlist_file).read()
spans = []
for name in picked:
    escaped = re.escape(name)
    header = re.search(r"^\s*\w+\s+(?:\\" + escaped + r"|" + escaped + r")\s+\(", text, re.M)
    if not header:
        sys.exit(f"{name} is not in {netlist_file}")
    end = text.index(");", header.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, header.end(), end)
    if not pin:
        sys.exit(f"{name} has no SI connection")
    spans.append(pin.span(1))

(first_start, first_end), (second_start, second_end) = sorted(spans)
first_net = text[first_start:first_end]
second_net = text[second_start:second_end]
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
open(output_file, "w").write(text)
print(f"swapped SI of {picked[0]} and {picked[1]}")
EOF
  then
    cat "$work/damage.log"
    fail "could not damage a copy of $netlist"
  fi
  echo "scan_shift: damaged copy, $(cat "$work/damage.log")"
fi

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit's combinational models are RVT only, so the LVT and SLVT models
# are renamed copies. Its flop and clock gate models are UDP tables, which
# Verilator does not take, so flop_models.tcl writes those into the work
# directory from the Liberty files.
grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL)\b' "$design" | tr -d ' \t' | sort -u > "$work/cells.txt"
grep -E '^(SDF|DFF|ICG|DHL|DLL)' "$work/cells.txt" > "$work/sequential.txt" || true

models=()
for flavour in L R SL; do
  for group in AO INVBUF OA SIMPLE; do
    found=("$kit"/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v)
    [ -f "${found[0]}" ] || fail "the kit has no $group model"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${found[0]}" > "$work/${group}_$flavour.v"
    models+=("$work/${group}_$flavour.v")
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/verilog/stdcell/empty.v" > "$work/physical_$flavour.v"
  models+=("$work/physical_$flavour.v")
done

libraries=()
for vt in LVT RVT SLVT; do
  found=("$kit"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib)
  [ -f "${found[0]}" ] || fail "the kit has no $vt sequential library"
  libraries+=("${found[0]}")
done
if [ -s "$work/sequential.txt" ]; then
  tclsh scripts/checks/flop_models.tcl "$work/flops.v" "$work/sequential.txt" "${libraries[@]}" \
    || fail "could not write the flop models"
  models+=("$work/flops.v")
fi

for macro in $(grep -oE '^\s*fakeram[A-Za-z0-9_]+' "$design" | tr -d ' \t' | sort -u); do
  [ -f "$kit/verilog/$macro.v" ] || fail "the kit has no model of $macro"
  models+=("$kit/verilog/$macro.v")
done

missing=$(comm -23 "$work/cells.txt" <(grep -hoE '^module [A-Za-z0-9_]+' "${models[@]}" | cut -d' ' -f2 | sort -u))
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
jobs=${THREADS:-4}
echo "scan_shift: building with Verilator"
if ! verilator --binary --timing -O3 -j "$jobs" --x-assign fast --x-initial fast \
     -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
     --top-module ldm_scan_shift_tb -Mdir "$work/obj" \
     "$bench" "$design" "${models[@]}" > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20
  fail "verilator could not build the bench, see $work/build.log"
fi

status=0
timeout 600 "$work/obj/Vldm_scan_shift_tb" +lengths="$work/lengths.hex" > "$work/run.log" 2>&1 || status=$?
grep -vE '^- |Verilog \$finish' "$work/run.log"

[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
grep -qx 'SCAN_SHIFT PASS' "$work/run.log" || fail "a chain does not shift, see $work/run.log"
echo "scan_shift: pass"
