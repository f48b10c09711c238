#!/usr/bin/env bash
# ============================================================================
# recovery_report.sh : Vt mix, leakage and timing around leakage recovery
# ============================================================================
# usage: [BUILD=build/ldm] [SESSIONS=3] scripts/checks/recovery_report.sh
# Writes reports/recovery.rst, a table of the ECO database against the
# recovered one.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/ldm}
sessions=${SESSIONS:-3}
before=5_3_fix
after=5_4_recover

# Recovery only swaps cells between Vt flavours, which share one layout,
# so the ECO database's extraction serves both.
spef=$build/$before.spef

fail() {
  echo "recovery_report: FAIL: $*"
  exit 1
}

for file in "$build/$before.odb" "$build/$after.odb" "$spef"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$build/logs" "$build/reports"

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# Each session loads one corner on one thread. The Vt mix, leakage and
# path groups come from recovery_report.tcl, setup and hold from the
# flow's timing report.
session() {
  local kind=$1 stage=$2 corner=$3 mode=${4:-}
  local script name
  if [ "$kind" = recovery ]; then
    script=scripts/checks/recovery_report.tcl
    name=${stage}_recovery_$corner
  else
    script=flow/scripts/timing_report.tcl
    name=${stage}_timing_${mode}_$corner
  fi
  rm -f "$build/reports/$name.tsv"
  BUILD=$build STAGE=$stage SPEF=$spef CORNER=$corner MODE=$mode THREADS=1 \
    openroad -no_init -no_splash -exit "$script" > "$build/logs/$name.log" 2>&1
  local status=$?
  echo "recovery_report: $name finished with status $status"
  return $status
}

jobs=()
for stage in $before $after; do
  for corner in TT SS; do
    jobs+=("recovery $stage $corner")
  done
  for mode in func shift; do
    for corner in SS FF; do
      jobs+=("timing $stage $corner $mode")
    done
  done
done

failed=0
running=0
for job in "${jobs[@]}"; do
  # shellcheck disable=SC2086
  session $job &
  running=$((running + 1))
  if [ "$running" -ge "$sessions" ]; then
    wait -n || failed=1
    running=$((running - 1))
  fi
done
while [ "$running" -gt 0 ]; do
  wait -n || failed=1
  running=$((running - 1))
done
[ "$failed" -eq 0 ] || fail "a session did not finish, see the logs in $build/logs"

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
BUILD=$build BEFORE=$before AFTER=$after tclsh << 'EOF' || fail "the table could not be written"
set reports $env(BUILD)/reports

proc figures {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lmap line $lines { split $line "\t" }]
}

proc thousands {value} {
  regsub -all {\d(?=(\d{3})+(?!\d))} $value {&,}
}

# one column of the table for each database
proc column {stage} {
  global reports
  set values {}

  set typical [figures $reports/${stage}_recovery_TT.tsv]
  set slow    [figures $reports/${stage}_recovery_SS.tsv]
  foreach row $typical {
    lassign $row kind key value
    dict set found $kind $key $value
  }
  set cells [expr {[dict get $found cells L] + [dict get $found cells R] + [dict get $found cells SL]}]
  set area  [expr {[dict get $found area L] + [dict get $found area R] + [dict get $found area SL]}]
  foreach flavour {L R SL} {
    set count [dict get $found cells $flavour]
    lappend values [format "%s (%.1f%%)" [thousands $count] [expr {100.0 * $count / $cells}]]
  }
  lappend values [thousands $cells]
  foreach flavour {L R SL} {
    set share [dict get $found area $flavour]
    lappend values [format "%s (%.1f%%)" [thousands [format %.0f $share]] [expr {100.0 * $share / $area}]]
  }
  lappend values [thousands [format %.0f $area]]
  lappend values [format %.3f [expr {[dict get $found leakage cells] * 1e3}]]

  foreach row $slow {
    lassign $row kind key value
    dict set slow_found $kind $key $value
  }
  lappend values [format %.3f [expr {[dict get $slow_found leakage cells] * 1e3}]]

  foreach check {setup hold} {
    foreach mode {func shift} {
      foreach corner {SS FF} {
        set text ""
        foreach row [lrange [figures $reports/${stage}_timing_${mode}_$corner.tsv] 1 end] {
          lassign $row - - - row_check wns tns failing
          if {$row_check eq $check} {
            set text [format "%.1f / %.3f / %d" $wns $tns $failing]
          }
        }
        if {$text eq ""} {
          error "no $check figures for $stage $mode $corner"
        }
        lappend values $text
      }
    }
  }

  foreach name {butterfly twiddle buffer} {
    lappend values [format %.1f [lindex [dict get $slow_found group $name] 0]]
  }
  return $values
}

set labels {
  "Cells, LVT"
  "Cells, RVT"
  "Cells, SLVT"
  "Cells in all"
  "Cell area, LVT (um2)"
  "Cell area, RVT (um2)"
  "Cell area, SLVT (um2)"
  "Cell area in all (um2)"
  "Cell leakage at TT (mW)"
  "Cell leakage at SS (mW)"
  "Setup, func SS (WNS ps / TNS ns / failing)"
  "Setup, func FF"
  "Setup, shift SS"
  "Setup, shift FF"
  "Hold, func SS"
  "Hold, func FF"
  "Hold, shift SS"
  "Hold, shift FF"
  "Butterfly cores, worst setup slack at SS (ps)"
  "Twiddle multipliers, worst setup slack at SS (ps)"
  "Work-buffer paths, worst setup slack at SS (ps)"
}

set rows [list [list Figure "Before recovery" "After recovery"]]
foreach label $labels before [column $env(BEFORE)] after [column $env(AFTER)] {
  lappend rows [list $label $before $after]
}

set widths {0 0 0}
foreach row $rows {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc line {row widths} {
  string trimright [join [lmap cell $row width $widths { format "%-*s" $width $cell }] "  "]
}

set output [open $reports/recovery.rst w]
puts $output ".. Written by scripts/checks/recovery_report.sh from $env(BEFORE).odb and $env(AFTER).odb,"
puts $output ".. both with $env(BEFORE).spef, one corner per session."
puts $output ""
puts $output $rule
puts $output [line [lindex $rows 0] $widths]
puts $output $rule
foreach row [lrange $rows 1 end] {
  puts $output [line $row $widths]
}
puts $output $rule
close $output
EOF

cat "$build/reports/recovery.rst"
echo "recovery_report: table in $build/reports/recovery.rst"
