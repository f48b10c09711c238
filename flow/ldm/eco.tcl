# ============================================================================
# eco.tcl : ldm timing ECO and leakage recovery settings
# ============================================================================

# ---------------------------------------------------------------------------
# Timing ECO
# ---------------------------------------------------------------------------
# Hold is repaired with a margin that covers the difference between the
# flow's global-route estimate and extracted parasitics.
set eco_setup_margin 0
set eco_hold_margin  10
set eco_buffer_limit 10

# ---------------------------------------------------------------------------
# Leakage recovery
# ---------------------------------------------------------------------------
# Cells move toward RVT in rounds, those with the most setup slack first.
# A swap adds a few picoseconds to each stage, so a round takes only cells
# whose slack exceeds its threshold, and any swapped cell that ends on a
# failing path goes back.
set recovery_thresholds {250 150 100 70 50 35}
set recovery_target     R

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# A port's timing model carries the port net as one capacitance, so a port
# buffer placed far from its pin leaves wire resistance that the model
# does not see (run 009: llr_ready's buffer 77 um and llr_mask's up to
# 69 um from their pins, views 6 to 8 ps off flat timing). A buffer that
# is the only load or driver of a port and lies further than the reach
# moves next to its pin; legalisation and the ECO's repairs follow. An
# input buffer then drives the wire that its port drove, so one weaker than
# the port buffer size takes that size in its own Vt (run 010's first ECO:
# desc_valid's BUFx2 at its pin, with two hold buffers after it, missed
# setup by 34 ps).
set port_buffer_reach 25.0
set port_buffer_size  BUFx6f

proc place_port_buffers {} {
  global port_buffer_reach port_buffer_size
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set inset [expr {round(1.0 * $units)}]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set type [[$inst getMaster] getName]
    if {![string match BUF* $type]} {
      continue
    }
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - $px) + abs([$box yMin] - $py)) / double($units)}]
    if {$distance <= $port_buffer_reach} {
      continue
    }
    set x [expr {min(max($px, [$core xMin] + $inset), [$core xMax] - $inset - [$box getDX])}]
    set y [expr {min(max($py, [$core yMin] + $inset), [$core yMax] - $inset - [$box getDY])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT" && [regexp {^BUFx(\d+)f?_(.*)$} $type -> drive suffix]
        && $drive < [string range $port_buffer_size 4 end-1]} {
      set stronger [[ord::get_db] findMaster ${port_buffer_size}_$suffix]
      if {$stronger eq "NULL"} {
        utl::error FLW 53 "no cell ${port_buffer_size}_$suffix for [$inst getName]"
      }
      $inst swapMaster $stronger
      set type "$type, now [$stronger getName]"
    }
    utl::info FLW 51 "[$bterm getName]: [$inst getName] ($type) moved [format %.1f $distance] um to its pin"
    incr moved
  }
  utl::info FLW 52 "$moved port buffers moved to their pins"
}

# ---------------------------------------------------------------------------
# Post-route fixes on extracted parasitics
# ---------------------------------------------------------------------------
# The ECO repairs on global-route estimates for every net it touches, and
# run 010's first build left 65 pins over the 320 ps slew limit at SS (two
# INVx1 drivers of 18 loads each at 408 ps, which the ECO's repair_design
# did not see) and 4.4 ps of hold at FF against the 5 ps kept for the SoC.
# The fix stage reads the extracted parasitics, upsizes the driver of each
# pin over its slew limit (its nets keep their wires, so the parasitics
# stay valid), and repairs hold with a margin above the 5 ps. Its new
# buffers' nets are timed on global-route estimates, which in run 010 read
# about 2.5 ps more hold than their extracted wires (7 ps repaired, 4.61 ps
# measured), so the margin is that of the ECO.
set fix_hold_margin   10
set fix_buffer_limit  2
set fix_upsize_rounds 3

# pins over their slew limit at any loaded corner
proc slew_violators {} {
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    utl::error FLW 55 "read [llength $pins] slew violators, the timer counts [sta::max_slew_violation_count]"
  }
  return [lsort -unique $pins]
}

# the next stronger cell of the same function and flavour, or ""
proc next_size {master} {
  global place_dont_use
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> stem drive strong flavour]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {[ \\[ ] \\]} $stem]x(\\d+)f?_ASAP7_75t_$flavour\$" $name -> size]} {
        continue
      }
      set banned 0
      foreach pattern $place_dont_use {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {!$banned && $size > $drive && $size < $best_drive} {
        set best $name
        set best_drive $size
      }
    }
  }
  return $best
}

proc upsize_slew_drivers {} {
  global fix_upsize_rounds
  set total 0
  for {set round 1} {$round <= $fix_upsize_rounds} {incr round} {
    set violators [slew_violators]
    if {[llength $violators] == 0} {
      break
    }
    set drivers [dict create]
    foreach name $violators {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      }
      if {$driver ne ""} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set master [get_property [get_cells $name] ref_name]
      set bigger [next_size $master]
      if {$bigger eq ""} {
        utl::warn FLW 56 "$name ($master) drives a slew violation and has no stronger size"
        continue
      }
      replace_cell $name $bigger
      utl::info FLW 57 "round $round: $name $master to $bigger"
      incr resized
    }
    utl::info FLW 58 "round $round: [llength $violators] pins over their slew limit, $resized drivers upsized"
    incr total $resized
    if {$resized == 0} {
      break
    }
  }
  utl::info FLW 59 "[sta::max_slew_violation_count] pins over their slew limit after $total upsizes"
}
