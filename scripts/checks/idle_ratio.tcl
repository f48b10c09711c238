# ============================================================================
# idle_ratio.tcl : standard-cell power of the load and idle windows
# ============================================================================
# usage: DB=FILE ACTIVITY=DIR [SPEF=FILE] [SCOPE=PATH]
#        openroad -no_init -no_splash -exit scripts/checks/idle_ratio.tcl
# ACTIVITY holds load.saif and idle.saif. SCOPE is the design's instance in
# them, TOP/ldm_tb/dut by default.

source flow/ldm/setup.tcl
source flow/lib/load.tcl

set idle_max_pct      15.0
set annotated_min_pct 95.0

proc fail {message} {
  puts "idle_ratio: FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
foreach name {DB ACTIVITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(DB)
set activity $::env(ACTIVITY)
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set scope    [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "TOP/ldm_tb/dut"}]

foreach file [list $database $activity/load.saif $activity/idle.saif] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {$spef ne "" && ![file exists $spef]} {
  fail "$spef is missing"
}

# ---------------------------------------------------------------------------
# Design at the typical corner
# ---------------------------------------------------------------------------
set_thread_count $threads
read_timing_libraries typical
read_db $database
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc

if {$spef ne ""} {
  read_spef $spef
  puts "idle_ratio: parasitics from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "idle_ratio: parasitics estimated from placement"
}

# ---------------------------------------------------------------------------
# Power of one window
# ---------------------------------------------------------------------------
# Both files hold the same signals, so the second read replaces every
# annotation of the first.
proc window_power {window} {
  global activity scope annotated_min_pct

  read_saif -scope $scope $activity/$window.saif

  tee -quiet -variable annotation report_activity_annotation
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts $annotation
    fail "$window: cannot read the activity annotation report"
  }
  set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]

  tee -quiet -variable report {report_power -digits 6}
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]
        || ![string is double -strict $total]} {
      puts $report
      fail "$window: no $group row in the power report"
    }
    dict set groups $group $total
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]

  puts ""
  puts "idle_ratio: $window window"
  puts $report
  puts [format "  %-26s %10d of %d (%.1f%%)" "pins annotated" $annotated \
          [expr {$annotated + $unannotated}] $annotated_pct]
  puts [format "  %-26s %10.3f mW" "standard-cell power" [expr {1e3 * $cells}]]
  puts [format "  %-26s %10.3f mW" "macro power, left out" [expr {1e3 * [dict get $groups Macro]}]]

  if {$annotated_pct < $annotated_min_pct} {
    fail [format "%s: activity on %.1f%% of the pins, below %.0f%%" $window $annotated_pct $annotated_min_pct]
  }
  if {$cells <= 0.0} {
    fail "$window: no standard-cell power"
  }
  return $cells
}

set load_power [window_power load]
set idle_power [window_power idle]

# ---------------------------------------------------------------------------
# Ratio
# ---------------------------------------------------------------------------
set ratio_pct [expr {100.0 * $idle_power / $load_power}]

puts ""
puts [format "%-26s %10.3f mW" "full-load power" [expr {1e3 * $load_power}]]
puts [format "%-26s %10.3f mW" "idle power" [expr {1e3 * $idle_power}]]
puts [format "%-26s %10.2f %%   limit %.0f %%" "idle ratio" $ratio_pct $idle_max_pct]

# An idle window that draws at least the full load means swapped windows
# or activity that never reached the design.
if {$ratio_pct >= 100.0} {
  fail [format "idle power is %.0f%% of full load, so the windows or their activity are wrong" $ratio_pct]
}
if {$ratio_pct > $idle_max_pct} {
  fail [format "idle ratio %.2f%% is above %.0f%%" $ratio_pct $idle_max_pct]
}
puts "idle_ratio: PASS"
