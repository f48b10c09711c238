# ============================================================================
# fix.tcl : ldm post-route fix settings and the slew procedures
# ============================================================================
# Kept apart from eco.tcl so that a change here reruns the fix stage and
# those after it, not the ECO.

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

# the cells that drive the nets of the given pins
proc slew_drivers {pins} {
  set drivers [dict create]
  foreach name $pins {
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
  return [dict keys $drivers]
}

# the next stronger cell of the same function: the next size in the same
# flavour, or else the same cell in the next faster flavour (RVT to LVT, LVT
# to SLVT), since the faster flavour drives more current from the same
# layout; "" when there is neither
proc next_size {master} {
  set bigger [next_drive $master]
  if {$bigger ne "" || ![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    return $bigger
  }
  set faster $stem[dict get {R L L SL} $flavour]
  if {[banned $faster] || [[ord::get_db] findMaster $faster] eq "NULL"} {
    return ""
  }
  return $faster
}

proc banned {name} {
  global place_dont_use
  foreach pattern $place_dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the next larger size of the same function and flavour, or ""
proc next_drive {master} {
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
      if {![banned $name] && $size > $drive && $size < $best_drive} {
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
    set resized 0
    foreach name [slew_drivers $violators] {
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

# ---------------------------------------------------------------------------
# Tie nets
# ---------------------------------------------------------------------------
# A tie cell has one size, and a tie net that reaches loads far apart
# breaks the slew limit: the sequencer's root gate has its enable tied
# high, and its clones across the block shared one TIEHIx1 (run 025's
# first sign-off: six ENA pins at 0.53 ns against 0.32 ns). Each load of
# such a net but the nearest gets a tie cell of its own beside it.
proc split_tie_nets {} {
  set block [ord::get_db_block]
  set nets 0
  set added 0
  foreach name [slew_drivers [slew_violators]] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    lassign [$output getAvgXY] found tx ty
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $tx) + abs($y - $ty)}] $iterm $x $y]
      }
    }
    foreach load [lrange [lsort -real -index 0 $loads] 1 end] {
      lassign $load distance iterm x y
      set tie [odb::dbInst_create $block $master tiesplit_$added]
      set net [odb::dbNet_create $block tiesplit_net_$added]
      [$tie findITerm [[$output getMTerm] getName]] connect $net
      $iterm disconnect
      $iterm connect $net
      $tie setLocation [expr {round($x)}] [expr {round($y)}]
      $tie setPlacementStatus PLACED
      incr added
    }
    incr nets
  }
  utl::info FLW 68 "$nets tie nets over their slew limit, $added tie cells added"
}

# ---------------------------------------------------------------------------
# SRAM clock gates
# ---------------------------------------------------------------------------
# The gate in front of each SRAM drives the macro's clock pin alone, and
# that pin is held to the clock slew limit of 60 ps at TT like a
# register's. At the size that the tree stage left (ICGx2 SLVT) the ten
# pins read 70.2 ps at TT and 103.5 ps at SS on run 016's final database,
# so each gate takes the root gates' cell here, before the slews are
# fixed; its nets are routed again with the other changed cells.
proc size_sram_gates {} {
  global root_gate_cell
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set gate [sram_gate $inst]
    if {$gate eq "" || [[$gate getMaster] getName] eq $root_gate_cell} {
      continue
    }
    utl::info FLW 81 "[$gate getName] [[$gate getMaster] getName] to $root_gate_cell"
    replace_cell [$gate getName] $root_gate_cell
    incr sized
  }
  utl::info FLW 82 "$sized SRAM clock gates sized"
}
