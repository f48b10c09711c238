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
# Routed sessions
# ---------------------------------------------------------------------------
# Port budgets count from the register nearest the mean clock arrival,
# found while the constraints are read, so the parasitics come first.
proc read_routed_timing {spef} {
  global platform clock_wire_layer signal_layers clock_layers place_dont_use
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints sdc/ldm_func.sdc
  free_test_inputs

  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $place_dont_use
}

# master and location of every cell, by name
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

proc unchanged {inst places} {
  set name [$inst getName]
  expr {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}
}

# Nets on new, resized or moved cells lose their wires; returns their count.
proc release_changed_nets {places} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $inst $places]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  dict size $touched
}

# Left in place, the old wires of untouched nets kept the router from
# reaching pins next to new cells (DRT-1231), so every signal net is routed
# again along its guides.
proc release_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}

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
# Early port registers
# ---------------------------------------------------------------------------
# The clock-tree stage pads each branch to the latest register below it, so
# a register far from the rest of its leaf stays early. The 18 flops behind
# no gate share one leaf that spreads over the die: in run 028 six of them,
# reset registers, lay 50 to 92 ps before the mean at the ECO, against the
# flow's port target of 30 ps, and the two core reset synchronizer flops at
# its far end read a clock slew of 60.7 ps at TT, over the limit of 60 ps.
# Each port register or scan head more than port_skew_target before the
# mean at the slow corner gets pad buffers of its own in front of its clock
# pin, as many as bring it nearest the mean, and the last pad drives the
# pin alone.
#
# Such a register's outputs carry the hold buffers that its early clock
# needed: with engine_rst 92 ps early, four of them (127 ps at SS) made its
# reset path to the weight store the block's worst setup path (+2.8 ps).
# The hold buffers in a chain from a padded register's outputs, each the
# only load of its input net, are removed, and the ECO's hold repair puts
# back what the new clock needs.
proc hold_chain {net} {
  set found {}
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend found $inst
    set net [clock_output $inst]
  }
  return $found
}

proc pad_port_registers {corner} {
  global port_skew_target pad_cell
  sta::worst_slack_cmd max
  set step [pad_delay]
  if {$step eq ""} {
    utl::error FLW 56 "no clock pad buffers to measure"
  }
  set mean [expr {[sta::time_ui_sta [mean_clock_arrival core_clk $corner]] * 1e12}]
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $pad_cell]
  set registers [dict create]
  foreach inst [concat [port_registers] [scan_head_registers]] {
    dict set registers [$inst getName] $inst
  }
  set added 0
  set padded 0
  set chains {}
  dict for {name inst} $registers {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set time [mid_arrival [iterm_pin $clock] $corner]
    if {$time eq "" || $mean - $time <= $port_skew_target} {
      continue
    }
    set count [expr {int(round(($mean - $time) / $step))}]
    lassign [$clock getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
      set net    [$clock getNet]
      set buffer [odb::dbInst_create $block $master clkport_$added]
      set new    [odb::dbNet_create $block clkport_net_$added]
      $new setSigType CLOCK
      $clock disconnect
      $clock connect $new
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    set chain {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend chain {*}[hold_chain [$iterm getNet]]
      }
    }
    lappend chains {*}$chain
    utl::info FLW 54 [format "%s at %+.1f ps from the mean: %d pad buffers, %d hold buffers removed" \
      $name [expr {$time - $mean}] $count [llength $chain]]
    incr padded
  }
  # remove_buffers with no instance would remove every buffer
  if {[llength $chains]} {
    remove_buffers {*}[lmap inst $chains {$inst getName}]
  }
  utl::info FLW 55 [format "%d port registers padded with %d buffers of %.1f ps, %d hold buffers removed" \
    $padded $added $step [llength $chains]]
}
