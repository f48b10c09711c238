# ============================================================================
# recover.tcl : leakage recovery toward RVT, in place
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/ldm/eco.tcl

set_thread_count $threads
read_timing_libraries slow
read_db $build/5_3_fix.odb

# Port budgets count from the register nearest the mean clock arrival,
# found while the constraints are read, so the parasitics come first.
read_spef $build/5_3_fix.spef
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------
# The flavours share one layout, so a swap needs no new routing. Cells of
# the clock tree and the flops keep their flavour.
proc candidates {} {
  global recovery_target
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
      continue
    }
    if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master] || [string match TIE* $master]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend found [list $inst $stem$recovery_target $master]
    }
  }
  return $found
}

proc output_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
utl::info FLW 60 [format "setup slack before recovery %.1f ps, TNS %.2f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

set all_swapped {}
foreach threshold $recovery_thresholds {
  set swapped {}
  foreach entry [candidates] {
    lassign $entry inst target original
    if {[output_slack $inst] > $threshold} {
      lappend swapped $entry
    }
  }
  foreach entry $swapped {
    lassign $entry inst target original
    replace_cell [$inst getName] $target
  }

  # Swapped cells that now sit on a failing path go back. Only cells with
  # slack above the threshold were swapped, so none was on a failing path
  # before.
  set reverted 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set back 0
    foreach entry $swapped {
      lassign $entry inst target original
      if {[[$inst getMaster] getName] eq $target && [output_slack $inst] < 0} {
        replace_cell [$inst getName] $original
        incr back
      }
    }
    incr reverted $back
    if {$back == 0} {
      break
    }
  }
  lappend all_swapped {*}$swapped
  utl::info FLW 61 [format "threshold %d ps: %d cells to RVT, %d back, setup slack %.1f ps, TNS %.2f ns" \
    $threshold [llength $swapped] $reverted [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
}

# ---------------------------------------------------------------------------
# Slew guard
# ---------------------------------------------------------------------------
# A swap weakens the driver, so a swapped cell whose output edge now breaks
# the libraries' 320 ps limit at SS goes back.
set slew_back 0
foreach entry $all_swapped {
  lassign $entry inst target original
  if {[[$inst getMaster] getName] ne $target} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max] > 320} {
      replace_cell [$inst getName] $original
      incr slew_back
      break
    }
  }
}
utl::info FLW 64 "slew guard: $slew_back cells back"

# ---------------------------------------------------------------------------
# Final pass
# ---------------------------------------------------------------------------
# A later round can slow a path that an earlier round's cells sit on, so
# every cell swapped in any round goes back while it has negative slack.
set before_final [sta::worst_slack_cmd max]
set reverted 0
for {set pass 0} {$pass < 10 && [sta::worst_slack_cmd max] < 0} {incr pass} {
  set back 0
  foreach entry $all_swapped {
    lassign $entry inst target original
    if {[[$inst getMaster] getName] eq $target && [output_slack $inst] < 0} {
      replace_cell [$inst getName] $original
      incr back
    }
  }
  incr reverted $back
  if {$back == 0} {
    break
  }
}
utl::info FLW 62 [format "final pass: %d cells back, setup slack %.1f ps before, %.1f ps after, TNS %.2f ns" \
  $reverted [expr {$before_final * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# ---------------------------------------------------------------------------
# Speed pass
# ---------------------------------------------------------------------------
# Endpoints that the ECO left failing get faster flavours of the cells on
# their worst path, RVT to LVT first, a few cells from the endpoint back at
# a time, so that the short paths through them lose little hold margin.
# It stops 2 ps above zero. The path search takes the constraints' unit
# (ps), the slack query seconds.
# Hold buffers, flops, gates and clock cells keep their flavour.
set speed_margin 2e-12
set speed_swaps  0
set before_speed [sta::worst_slack_cmd max]
for {set round 0} {$round < 8 && [sta::worst_slack_cmd max] < $speed_margin} {incr round} {
  set changed 0
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max [expr {$speed_margin * 1e12}]] {
    set taken 0
    set seen {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst getName] in $seen} {
        continue
      }
      lappend seen [$inst getName]
      set master [[$inst getMaster] getName]
      if {[string match hold* [$inst getName]] || [string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
        continue
      }
      replace_cell [$inst getName] $stem[expr {$flavour eq "R" ? "L" : "SL"}]
      incr speed_swaps
      incr changed
      if {[incr taken] == 3} {
        break
      }
    }
  }
  if {$changed == 0} {
    break
  }
}
utl::info FLW 63 [format "speed pass: %d cells swapped faster, setup slack %.1f ps before, %.1f ps after, TNS %.2f ns" \
  $speed_swaps [expr {$before_speed * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

report_stage 5_4_recover
write_db $build/5_4_recover.odb
