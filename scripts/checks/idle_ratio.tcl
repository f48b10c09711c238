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
# Units
# ---------------------------------------------------------------------------
# Synthesis keeps the unit's name on registers and SRAMs only. Every other
# cell is given the unit of the first register or SRAM that its output
# reaches, searching breadth-first from their inputs, so that a unit's
# logic is the cone in front of its registers. Cells that drive a clock net
# (tree buffers and gates) and hold buffers have rows of their own; what no
# unit's input reaches (the port and reset logic of the top) is the top.
set units {u_regs u_sequencer u_writer g_sb u_idft u_weight u_demapper u_deinterleave}

proc unit_rows {} {
  global units
  set block [ord::get_db_block]
  set row   [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ni {CORE BLOCK}} {
      continue
    }
    set name [$inst getName]
    set first [string map {\\ {}} [lindex [split $name .] 0]]
    regsub {\[[0-9]+\]$} $first {} first
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      dict set row $name "(clock tree)"
    } elseif {[string match hold* $name]} {
      dict set row $name "(hold buffers)"
    } elseif {$first in $units && $name ne $first} {
      dict set row $name $first
      lappend queue $inst $first
    }
  }
  # breadth-first through the drivers of each reached cell's inputs
  while {[llength $queue] > 0} {
    set next {}
    foreach {inst unit} $queue {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set cell [$driver getInst]
          set name [$cell getName]
          if {[dict exists $row $name]} {
            if {[dict get $row $name] eq "(hold buffers)"} {
              # a hold buffer keeps its row and passes the search on
              dict set row $name "(hold buffers) "
              lappend next $cell $unit
            }
            continue
          }
          dict set row $name $unit
          lappend next $cell $unit
        }
      }
    }
    set queue $next
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE BLOCK} && ![dict exists $row [$inst getName]]} {
      dict set row [$inst getName] "(top level)"
    }
  }
  return $row
}

set unit_row [unit_rows]

# DAMAGE=2 leaves the cells of u_idft out of the rows, which the sum test
# must catch.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) eq "2"} {
  set left 0
  foreach name [dict keys $unit_row] {
    if {[dict get $unit_row $name] eq "u_idft"} {
      dict unset unit_row $name
      incr left
    }
  }
  puts "idle_ratio: DAMAGE=2, $left cells of u_idft are left out of the unit rows"
}

# power of each row, in watts, against the window's cell and macro total
proc unit_power {window total} {
  global unit_row
  set scene [sta::cmd_scene]
  set power [dict create]
  set cells [dict create]
  dict for {name row} $unit_row {
    set row [string trim $row]
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
      fail "$window: instance $name of the database is not in the timing network"
    }
    dict incr cells $row
    set watts [lindex [sta::instance_power $inst $scene] 3]
    dict set power $row [expr {([dict exists $power $row] ? [dict get $power $row] : 0.0) + $watts}]
  }
  puts ""
  puts "idle_ratio: $window window by unit (cells and macros)"
  puts [format "  %-18s %8s %12s %7s" "unit" "cells" "power mW" "share"]
  set sum 0.0
  foreach row [lsort [dict keys $power]] {
    set watts [dict get $power $row]
    set sum [expr {$sum + $watts}]
    puts [format "  %-18s %8d %12.3f %6.1f%%" $row [dict get $cells $row] [expr {1e3 * $watts}] \
            [expr {100.0 * $watts / $total}]]
  }
  puts [format "  %-18s %8d %12.3f" "sum" [dict size $unit_row] [expr {1e3 * $sum}]]
  # the rows must add up to the design's total
  if {abs($sum - $total) > 0.001 * $total} {
    fail [format "%s: the units add up to %.3f mW, the design to %.3f mW" $window [expr {1e3 * $sum}] [expr {1e3 * $total}]]
  }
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
  unit_power $window [dict get $groups Total]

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
