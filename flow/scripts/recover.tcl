# ============================================================================
# recover.tcl : leakage recovery toward RVT, in place
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/ldm/eco.tcl
source flow/ldm/fix.tcl
source flow/ldm/clock.tcl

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

# Swapped cells with negative slack take their own flavour back, pass by
# pass, and with until_met only while a path fails; returns how many went
# back.
proc revert_failing {swapped passes {until_met 0}} {
  set reverted 0
  for {set pass 0} {$pass < $passes && (!$until_met || [sta::worst_slack_cmd max] < 0)} {incr pass} {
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
  return $reverted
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
  set reverted [revert_failing $swapped 6]
  lappend all_swapped {*}$swapped
  utl::info FLW 61 [format "threshold %d ps: %d cells to RVT, %d back, setup slack %.1f ps, TNS %.2f ns" \
    $threshold [llength $swapped] $reverted [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
}

# ---------------------------------------------------------------------------
# Slew guard
# ---------------------------------------------------------------------------
# A swap weakens the driver, so a swapped cell that drives a pin over the
# libraries' 320 ps limit at SS goes back. The limit is read at every pin
# of the net, loads too: a long wire slows the edge after the driver, and
# a guard on the driver's output alone let a swapped BUFx2 through at
# 307.8 ps there and 329.4 ps at a load (run 015, before this guard).
set swapped_now [dict create]
foreach entry $all_swapped {
  dict set swapped_now [[lindex $entry 0] getName] $entry
}
set slew_back 0
for {set pass 0} {$pass < 6} {incr pass} {
  set back 0
  foreach name [slew_drivers [slew_violators]] {
    if {![dict exists $swapped_now $name]} {
      continue
    }
    lassign [dict get $swapped_now $name] inst target original
    if {[[$inst getMaster] getName] eq $target} {
      replace_cell $name $original
      incr back
    }
  }
  incr slew_back $back
  if {$back == 0} {
    break
  }
}
utl::info FLW 64 "slew guard: $slew_back cells back, [sta::max_slew_violation_count] pins over their slew limit"

# ---------------------------------------------------------------------------
# SRAM clock leads
# ---------------------------------------------------------------------------
# The clock stage sets each SRAM's lead with placement parasitics, and
# extraction can move it out of the band. A lead outside the band is
# trimmed here in flavour, which needs no new routing: the SRAM's clock
# buffer, then its gate, go one flavour slower (SLVT, LVT, RVT) while the
# lead is above the band, or faster while it is below, and never back the
# other way.
proc flavour_step {master slower} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  if {$slower} {
    set next [dict get {SL L L R R {}} $flavour]
  } else {
    set next [dict get {R L L SL SL {}} $flavour]
  }
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

set lead_low  [expr {$sram_clock_lead - $sram_lead_band}]
set lead_high [expr {$sram_clock_lead + $sram_lead_band}]
set trimmed 0
sta::worst_slack_cmd max
foreach buffer [$block getInsts] {
  if {![string match sram_clkbuf_* [$buffer getName]]} {
    continue
  }
  set cells [list $buffer]
  set sram ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[string match ICG* [[$load getMaster] getName]]} {
      lappend cells $load
      foreach gated [[[$load findITerm GCLK] getNet] getITerms] {
        if {[[[$gated getInst] getMaster] isBlock]} {
          set sram [$gated getInst]
        }
      }
    } elseif {[[$load getMaster] isBlock]} {
      set sram $load
    }
  }
  if {$sram eq ""} {
    utl::error FLW 77 "[$buffer getName] clocks no SRAM"
  }
  set facing [facing_registers $sram]
  set before [sram_lead $sram $facing]
  set lead $before
  set slower [expr {$lead > $lead_high}]
  set steps {}
  foreach cell $cells {
    while {$slower ? $lead > $lead_high : $lead < $lead_low} {
      set next [flavour_step [[$cell getMaster] getName] $slower]
      if {$next eq ""} {
        break
      }
      replace_cell [$cell getName] $next
      lappend steps "[$cell getName] to $next"
      sta::worst_slack_cmd max
      set lead [sram_lead $sram $facing]
    }
  }
  if {[llength $steps] > 0} {
    incr trimmed
    utl::info FLW 78 [format "%s lead %.1f ps, %.1f ps after %s" [$sram getName] $before $lead [join $steps {, }]]
  }
  if {$lead > $lead_high || $lead < $lead_low} {
    utl::warn FLW 79 [format "%s lead %.1f ps is outside %.0f to %.0f ps" [$sram getName] $lead $lead_low $lead_high]
  }
}
utl::info FLW 80 "$trimmed SRAM clock leads trimmed in flavour"

# ---------------------------------------------------------------------------
# Final pass
# ---------------------------------------------------------------------------
# A later round can slow a path that an earlier round's cells sit on, so
# every cell swapped in any round goes back while it has negative slack.
set before_final [sta::worst_slack_cmd max]
set reverted [revert_failing $all_swapped 10 1]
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
