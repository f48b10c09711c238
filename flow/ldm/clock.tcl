# ============================================================================
# clock.tcl : ldm clock tree structure
# ============================================================================

# ---------------------------------------------------------------------------
# Tree cells and wires
# ---------------------------------------------------------------------------
# The tree is built on M5 to M7 in SLVT buffers and gates, which took 80 to
# 100 ps off the insertion delay of the flops' LVT. The platform's estimate
# for clock wires is far above M5's resistance, so it is set from that layer.
set clock_tag         SL
set clock_buffers     [list BUFx4_ASAP7_75t_$clock_tag BUFx8_ASAP7_75t_$clock_tag BUFx12f_ASAP7_75t_$clock_tag]
set clock_root_buffer BUFx12f_ASAP7_75t_$clock_tag
set clock_layers      M5-M7
set clock_wire_layer  M5

# SRAM clock pins arrive this far ahead of the registers that face them, in
# ps, and are accepted from 25 to 55 ps
set sram_clock_lead 40.0
set sram_lead_band  15.0

# port registers are moved onto another leaf when further than this from
# the mean register arrival, in ps
set port_skew_target 30.0

# ---------------------------------------------------------------------------
# Unit root gates
# ---------------------------------------------------------------------------
# The root gate of each unit is placed in a row just inside the north edge,
# next to its clock pin, so that a gated branch starts at the root. The
# flop that drives its enable, with any repair buffers behind it, is placed
# beside it. The RTL instantiates the smallest gate, whose output slew at
# the slow corner is about 120 ps into the first tree buffers, so each is
# sized up here.
set root_gate_cell ICGx4_ASAP7_75t_$clock_tag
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
# Root buffer
# ---------------------------------------------------------------------------
# The port drives one buffer beside its pin. Driven straight into the tree,
# its wire took 60 to 75 ps behind the port's driving cell.
proc insert_root_buffer {clock} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set port_net [$block findNet $clock]
  set root     [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkroot_$clock]
  set root_net [odb::dbNet_create $block ${clock}_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  set pin [[$block findBTerm $clock] getBBox]
  $root setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$pin yMin] - 3000}]
  $root setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Register gates
# ---------------------------------------------------------------------------
# Synthesis gives each register enable one gate, up to 130 flops across a
# unit. Each gate is cloned for every group of at most clone_size flops in a
# tile, placed at the group's centre, so that it drives its flops as a leaf.
set register_gate_cell ICGx2_ASAP7_75t_$clock_tag
set clone_size 24
set clone_tile 25.0

proc clone_register_gates {} {
  global register_gate_cell clone_size clone_tile
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $register_gate_cell]
  set gates 0
  set clones 0

  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_*_gate.u_icg [$inst getName]]} {
      continue
    }
    $inst swapMaster $master
    incr gates
    set output [[$inst findITerm GCLK] getNet]

    # groups by tile
    set tiles [dict create]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend tiles "[expr {int($x / $units / $clone_tile)}] [expr {int($y / $units / $clone_tile)}]" [list $iterm $x $y]
    }
    set groups {}
    dict for {key members} $tiles {
      set members [lsort -integer -index 1 $members]
      set count   [llength $members]
      set size    [expr {int(ceil($count / ceil($count / double($clone_size))))}]
      for {set first 0} {$first < $count} {incr first $size} {
        lappend groups [lrange $members $first [expr {$first + $size - 1}]]
      }
    }

    set index 0
    foreach group $groups {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_clone$index"]
        set net  [odb::dbNet_create $block "[$output getName]_clone$index"]
        $net setSigType CLOCK
        foreach term {CLK ENA SE} {
          [$gate findITerm $term] connect [[$inst findITerm $term] getNet]
        }
        [$gate findITerm GCLK] connect $net
        foreach member $group {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / double([llength $group]))}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 44 "$gates register gates in $register_gate_cell, $clones clones added"
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
# Clock gates pass their enable's data arrival on to the tree, so only the
# paths tagged as clock propagation count. Late rising arrival, in ps.
proc clock_arrival {pin {clock core_clk}} {
  set paths  [[lindex [$pin vertices] 0] path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "\\m$clock \\^ \\(clock prop\\)" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc is_buffer {cell} {
  set type [get_property $cell ref_name]
  expr {[string match BUF* $type] || [string match *INV* $type]}
}

proc is_flop {cell} {
  set type [get_property $cell ref_name]
  expr {[string match SDF* $type] || [string match DFF* $type]}
}

# registers that drive a pin through buffers
proc launching_registers {pin} {
  set found {}
  set net [$pin net]
  if {$net eq "NULL"} {
    return {}
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[is_flop $cell]} {
      lappend found $cell
    } elseif {[is_buffer $cell]} {
      lappend found {*}[launching_registers [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  return $found
}

# Registers whose data pin a pin reaches through gates. SRAM read data
# passes a mux or a decoder before its capture register, so the search goes
# at most six gates deep.
proc capturing_registers {pin {levels 6}} {
  global macros
  set found {}
  set net [$pin net]
  if {$net eq "NULL" || $levels == 0} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set type [get_property $cell ref_name]
    if {[is_flop $cell]} {
      if {[get_property $load lib_pin_name] eq "D"} {
        lappend found $cell
      }
    } elseif {![string match ICG* $type] && $type ni $macros} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[capturing_registers $output [expr {$levels - 1}]]
      }
    }
  }
  return $found
}

# mean arrival at the clock pins of a list of register cells
proc mean_arrival {cells} {
  set times {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set time [clock_arrival $pin]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder gives macros a tree of their own. The SRAM clock pins are
# taken off before the tree is built. Afterwards each gets a buffer of its
# own beside its pin, fed from the tree net below the same gate whose
# arrival gives the lead over the registers that face it.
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

# the nets below a gate's output through the tree's buffers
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

proc facing_registers {sram} {
  set registers [dict create]
  foreach pin [get_pins -of_objects [get_cells [$sram getName]]] {
    set direction [get_property $pin direction]
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    if {$direction eq "input"} {
      set cells [launching_registers $pin]
    } else {
      set cells [capturing_registers $pin]
    }
    foreach cell $cells {
      dict set registers [get_full_name $cell] $cell
    }
  }
  dict values $registers
}

# lead of an SRAM's clock over its facing registers, in ps
proc sram_clock_pin {sram} {
  foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      return $pin
    }
  }
}

proc sram_lead {sram facing} {
  set arrival [clock_arrival [sram_clock_pin $sram]]
  expr {[mean_arrival $facing] - $arrival}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Feed arrival plus the buffer and its wire is first taken as 25 ps and
# 0.3 ps a micron, then corrected for each SRAM by what the last trial gave.
# All SRAMs are tried together, so each trial costs one estimate.
proc pick_feed {entry} {
  lassign $entry sram buffer facing target candidates offset tried
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate tree_net arrival distance
    if {[$tree_net getName] in $tried} {
      continue
    }
    set cost [expr {abs($arrival + $offset + 0.3 * $distance - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

proc attach_sram_clocks {} {
  global sram_clock_nets sram_clock_lead sram_lead_band clock_buffers
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set entries {}
  set index 0
  foreach entry $sram_clock_nets {
    lassign $entry sram driver
    set sram_pin [$sram findITerm clk]
    lassign [$sram_pin getAvgXY] found sram_x sram_y
    set facing [facing_registers $sram]
    set target [expr {[mean_arrival $facing] - $sram_clock_lead}]

    # buffer beside the pin, just off the macro's edge
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
    set net    [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $sram_pin connect $net
    set box [$sram getBBox]
    set x [expr {$sram_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2 * $units : [$box xMax] + $units}]
    $buffer setLocation $x $sram_y
    $buffer setPlacementStatus PLACED
    incr index

    # feeds below the same gate
    lassign $driver gate output
    set candidates {}
    foreach tree_net [tree_nets [[[$block findInst $gate] findITerm $output] getNet]] {
      set feed [net_driver $tree_net]
      if {$feed eq ""} {
        continue
      }
      lassign [$feed getAvgXY] found x y
      set distance [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / double($units)}]
      set arrival [clock_arrival [get_pins [[$feed getInst] getName]/[[$feed getMTerm] getName]]]
      if {$arrival ne ""} {
        lappend candidates [list $tree_net $arrival $distance]
      }
    }
    lappend entries [list $sram $buffer $facing $target $candidates 25.0 {}]
  }

  for {set trial 0} {$trial < 4} {incr trial} {
    set changed 0
    set updated {}
    foreach entry $entries {
      lassign $entry sram buffer facing target candidates offset tried
      if {$trial > 0} {
        set lead [sram_lead $sram $facing]
        if {abs($lead - $sram_clock_lead) <= $sram_lead_band} {
          lappend updated $entry
          continue
        }
        lassign [lindex $tried end] tree_net arrival distance
        set offset [expr {[clock_arrival [sram_clock_pin $sram]] - $arrival - 0.3 * $distance}]
      }
      set names [lmap item $tried {[lindex $item 0] getName}]
      set best [pick_feed [list $sram $buffer $facing $target $candidates $offset $names]]
      if {$best ne ""} {
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect [lindex $best 0]
        lappend tried $best
        incr changed
      }
      lappend updated [list $sram $buffer $facing $target $candidates $offset $tried]
    }
    set entries $updated
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    if {$changed == 0} {
      break
    }
  }

  foreach entry $entries {
    lassign $entry sram buffer facing
    utl::info FLW 42 [format "%s clock from %s, lead %.1f ps" [$sram getName] \
      [[[$buffer findITerm A] getNet] getName] [sram_lead $sram $facing]]
  }
}

# After routing, an SRAM whose lead left the band moves its buffer's input
# to the tree net below the same gate whose extracted arrival is off by as
# much the other way.
proc retune_sram_clocks {} {
  global sram_clock_lead sram_lead_band
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set moved 0

  foreach buffer [$block getInsts] {
    if {![string match sram_clkbuf_* [$buffer getName]]} {
      continue
    }
    set sram ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set sram [$iterm getInst]
      }
    }
    set facing [facing_registers $sram]
    set lead [sram_lead $sram $facing]
    if {abs($lead - $sram_clock_lead) <= $sram_lead_band} {
      continue
    }

    # root of the branch: the gate above the feed
    set feed_net [[$buffer findITerm A] getNet]
    set feed [net_driver $feed_net]
    set feed_arrival [clock_arrival [get_pins [[$feed getInst] getName]/[[$feed getMTerm] getName]]]
    set root $feed
    while {[string match BUF* [[[$root getInst] getMaster] getName]]} {
      set above [net_driver [[[$root getInst] findITerm A] getNet]]
      if {$above eq ""} {
        break
      }
      set root $above
    }
    set want [expr {$feed_arrival + $lead - $sram_clock_lead}]

    lassign [[$buffer findITerm A] getAvgXY] found x y
    set best ""
    set best_cost [expr {abs($lead - $sram_clock_lead)}]
    foreach tree_net [tree_nets [$root getNet]] {
      set driver [net_driver $tree_net]
      if {$driver eq "" || $tree_net eq $feed_net} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($units)}]
      set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
      if {$arrival eq "" || $distance > 80} {
        continue
      }
      set cost [expr {abs($arrival + 0.3 * $distance - $want) + 0.05 * $distance}]
      if {$cost < $best_cost} {
        set best $tree_net
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      incr moved
      utl::info FLW 46 [format "%s lead %.1f ps, feed moved to %s" [$sram getName] $lead [$best getName]]
    } else {
      utl::warn FLW 47 [format "%s lead %.1f ps, no better feed within 80 um" [$sram getName] $lead]
    }
  }
  utl::info FLW 48 "$moved SRAM clock feeds moved after routing"
}

# ---------------------------------------------------------------------------
# Leaf slew
# ---------------------------------------------------------------------------
# A tree net that drives registers over a wide area straight from a trunk
# buffer leaves slow edges at TT. Each such net gets a leaf buffer for every
# group of its registers in a tile, placed at the group's centre.
set leaf_slew_limit 60.0
set leaf_tile       20.0
set leaf_size       16

proc split_slow_leaves {} {
  global leaf_slew_limit leaf_tile leaf_size clock_buffers
  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
  sta::worst_slack_cmd max

  set slow [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net ne "NULL" && [get_property [get_pins [$inst getName]/CLK] slew_max] > $leaf_slew_limit} {
      dict set slow [$net getName] $net
    }
  }

  set added 0
  dict for {name net} $slow {
    set tiles [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend tiles "[expr {int($x / $units / $leaf_tile)}] [expr {int($y / $units / $leaf_tile)}]" [list $iterm $x $y]
    }
    dict for {key members} $tiles {
      set count [llength $members]
      set size  [expr {int(ceil($count / ceil($count / double($leaf_size))))}]
      for {set first 0} {$first < $count} {incr first $size} {
        set group [lrange $members $first [expr {$first + $size - 1}]]
        set buffer [odb::dbInst_create $block $master clkleaf_$added]
        set leaf   [odb::dbNet_create $block clkleaf_net_$added]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach member $group {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $leaf
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
      }
    }
  }
  utl::info FLW 49 "[dict size $slow] clock nets over $leaf_slew_limit ps at the register pins, $added leaf buffers added"
}
