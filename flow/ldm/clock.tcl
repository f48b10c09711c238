# ============================================================================
# clock.tcl : ldm clock tree structure
# ============================================================================

# ---------------------------------------------------------------------------
# Tree cells and wires
# ---------------------------------------------------------------------------
# The tree is built in the flops' flavour, on M5 to M7. The platform's
# estimate for clock wires is far above M5's resistance, so it is set from
# that layer.
set clock_buffers     [list BUFx4_ASAP7_75t_$flop_tag BUFx8_ASAP7_75t_$flop_tag BUFx12f_ASAP7_75t_$flop_tag]
set clock_root_buffer BUFx12f_ASAP7_75t_$flop_tag
set clock_layers      M5-M7
set clock_wire_layer  M5

# SRAM clock pins arrive this far ahead of the registers that face them, in s
set sram_clock_lead 40e-12

# ---------------------------------------------------------------------------
# Unit root gates
# ---------------------------------------------------------------------------
# The root gate of each unit is placed in a row just inside the north edge,
# next to its clock pin, so that a gated branch starts at the root. The
# flop that drives its enable, with any repair buffers behind it, is placed
# beside it. The RTL instantiates the smallest gate, whose output slew at
# the slow corner is about 120 ps into the first tree buffers, so each is
# sized up here.
set root_gate_cell ICGx4_ASAP7_75t_$flop_tag
proc place_root_gates {} {
  global root_gate_cell
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set pitch [expr {2 * $row_height}]
  set count 0

  foreach clock {core_clk apb_clk} {
    set pin [[$block findBTerm $clock] getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y   [expr {[$core yMax] - 4 * $row_height}]

    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {![string match u_*_gate.u_icg [$inst getName]]} {
        continue
      }
      set root [[[$inst findITerm CLK] getNet] getName]
      if {$root ne $clock} {
        continue
      }
      replace_cell [$inst getName] $root_gate_cell
      set gate_x [expr {$x + ($count % 4 - 2) * 4 * $pitch}]
      set gate_y [expr {$y - ($count / 4) * $pitch}]
      $inst setLocation $gate_x $gate_y
      $inst setPlacementStatus PLACED
      incr count

      # enable flop and its buffers
      set net [[$inst findITerm ENA] getNet]
      set step 1
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match {[BS][UD]*} [[$driver getMaster] getName]]} {
          break
        }
        $driver setLocation [expr {$gate_x + $step * $pitch}] [expr {$gate_y - $row_height}]
        $driver setPlacementStatus PLACED
        incr step
        if {![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  utl::info FLW 40 "$count unit root gates placed at their clock pins"
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder gives macros a tree of their own. The SRAM clock pins are
# taken off before the tree is built and hung on the register tree after it,
# below the same gate, at the buffer output that arrives closest to the lead
# above.
proc detach_sram_clocks {} {
  global sram_clock_nets
  set sram_clock_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin    [$inst findITerm clk]
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 43 "the clock of [$inst getName] has no driving gate"
    }
    lappend sram_clock_nets [list $inst $driver]
    $pin disconnect
  }
  utl::info FLW 41 "[llength $sram_clock_nets] SRAM clock pins taken off the tree"
}

# the nets below a gate's output through the tree's buffers (the tree's
# dummy loads drive nothing)
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[tree_nets $output]
    }
  }
  return $found
}

# Clock gates pass their enable's data arrival on to the tree, so only the
# clock's own arrival at a pin is taken, in seconds.
proc latency {pin} {
  set vertex  [lindex [[get_pins $pin] vertices] 0]
  set paths   [$vertex path_iterator rise max]
  set arrival 0.0
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set arrival [expr {max($arrival, [$path arrival])}]
    }
  }
  $paths finish
  return $arrival
}

proc attach_sram_clocks {} {
  global sram_clock_nets sram_clock_lead
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  foreach entry $sram_clock_nets {
    lassign $entry sram driver
    set sram_pin [$sram findITerm clk]
    lassign [$sram_pin getAvgXY] found sram_x sram_y

    # registers under the same gate, and the tree nets that reach them
    lassign $driver gate output
    set nets [tree_nets [[[$block findInst $gate] findITerm $output] getNet]]
    set sinks {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          lappend sinks [[$iterm getInst] getName]/CLK
        }
      }
    }
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [latency $sink]}]
    }
    set target [expr {$total / max(1, [llength $sinks]) - $sram_clock_lead}]

    # closest arrival, a picosecond counting as much as a micron of wire
    set best ""
    set best_cost 1e12
    foreach net $nets {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / double([$block getDbUnitsPerMicron])}]
      set arrival  [latency [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set cost     [expr {abs($arrival - $target) * 1e12 + 1.0 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    $sram_pin connect $best
    utl::info FLW 42 [format "%s clock on %s, target %.1f ps" [$sram getName] [$best getName] [expr {$target * 1e12}]]
  }
}
