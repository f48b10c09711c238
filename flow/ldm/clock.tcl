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

# port registers are reported against this spread from the mean register
# arrival at the slow corner, in ps
set port_skew_target 30.0

# ---------------------------------------------------------------------------
# Unit root gates
# ---------------------------------------------------------------------------
# The APB root gate is placed in a row just inside the north edge, next to
# its clock pin, so that its gated branch starts at the root. The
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

  foreach clock {apb_clk} {
    set pin [[$block findBTerm $clock] getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y   [expr {[$core yMax] - 4 * $row_height}]

    foreach inst [insts_by_name] {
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
# Groups of clock loads
# ---------------------------------------------------------------------------
# A group is a list of {iterm x y}, in database units.

# the block's instances in name order, so that every run makes the same
# clones and names
proc insts_by_name {} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]
}

proc group_centre {group} {
  set count [expr {double([llength $group])}]
  list [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / $count}]
}

proc move_group {group net} {
  foreach member $group {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# a clone of a clock gate, on the gate's inputs, driving the group
proc clone_gate {inst master index group} {
  set block  [ord::get_db_block]
  set output [[$inst findITerm GCLK] getNet]
  set gate [odb::dbInst_create $block $master "[$inst getName]_clone$index"]
  set net  [odb::dbNet_create $block "[$output getName]_clone$index"]
  $net setSigType CLOCK
  foreach term {CLK ENA SE} {
    [$gate findITerm $term] connect [[$inst findITerm $term] getNet]
  }
  [$gate findITerm GCLK] connect $net
  move_group $group $net
  return $gate
}

# a buffer on a clock net, driving the group from a net of its own
proc buffer_group {master name net_name input group} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  move_group $group $net
  return $buffer
}

# ---------------------------------------------------------------------------
# Register gates
# ---------------------------------------------------------------------------
# Synthesis gives each register enable one gate, up to 130 flops across a
# unit. Each gate is cloned for every group of at most clone_size flops in a
# tile, placed at the group's centre, so that it drives its flops as a leaf
# with no tree below it. Its size follows the group: up to 8 flops, up to
# 16, and more.
set register_gate_cell  ICGx2_ASAP7_75t_$clock_tag
set register_gate_sizes [list 8 ICGx2_ASAP7_75t_$clock_tag 16 ICGx3_ASAP7_75t_$clock_tag 1000 ICGx4_ASAP7_75t_$clock_tag]
set clone_size 24
set clone_tile 25.0

proc register_gate_master {flops} {
  global register_gate_sizes
  foreach {most cell} $register_gate_sizes {
    if {$flops <= $most} {
      return [[ord::get_db] findMaster $cell]
    }
  }
}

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
      set sized [register_gate_master [llength $group]]
      if {$index == 0} {
        set gate $inst
        $gate swapMaster $sized
      } else {
        set gate [clone_gate $inst $sized $index $group]
        incr clones
      }
      lassign [group_centre $group] x y
      $gate setLocation [expr {round($x)}] [expr {round($y)}]
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 44 "$gates register gates sized to their flops, $clones clones added"
}

# ---------------------------------------------------------------------------
# Root-gate clones
# ---------------------------------------------------------------------------
# Each unit root gate on core_clk is cloned for every root_tile square of
# its loads (register gates and flops) and for every SRAM gate. Each clone
# takes the unit's enable and test_mode nets and stands at the centre of
# its loads, where the trunk ends.
set root_tile 60.0
set macro_halo         3.0

# nearest point outside every macro and its halo, in database units
proc legal_point {x y} {
  global macro_halo
  set block [ord::get_db_block]
  set halo  [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left   [expr {[$box xMin] - $halo}]
    set right  [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top    [expr {[$box yMax] + $halo}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [expr {$x - $left}] $left $y [expr {$right - $x}] $right $y \
        [expr {$y - $bottom}] $x $bottom [expr {$top - $y}] $x $top]
      set best 1e30
      foreach {cost nx ny} $moves {
        if {$cost < $best} {
          set best $cost
          set point [list $nx $ny]
        }
      }
      lassign $point x y
    }
  }
  list [expr {round($x)}] [expr {round($y)}]
}

# members are {item x y}; k-means into k groups, empty ones dropped
proc kmeans_groups {members k} {
  set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
  set count [llength $members]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lrange [lindex $members [expr {int(($i + 0.5) * $count / $k)}]] 1 2]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups [lrepeat $k {}]
    foreach member $members {
      lassign $member item x y
      set best 0
      set best_distance 1e30
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $member]]
    }
    set moved {}
    foreach group $groups centre $centres {
      if {[llength $group] == 0} {
        lappend moved $centre
        continue
      }
      lappend moved [list [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group])}] \
        [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / double([llength $group])}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  lmap group $groups {expr {[llength $group] ? $group : [continue]}}
}

# the fewest k-means groups with every member within reach um of its centre
proc kmeans_clusters {members reach} {
  set limit [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set k 1} {$k <= [llength $members]} {incr k [expr {max(1, $k / 4)}]} {
    set groups [kmeans_groups $members $k]
    set widest 0
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / double([llength $group])}]
      foreach member $group {
        set widest [expr {max($widest, abs([lindex $member 1] - $cx) + abs([lindex $member 2] - $cy))}]
      }
    }
    if {$widest <= $limit} {
      return $groups
    }
  }
}

# members are {item x y}; one group for each occupied square of size um
proc tile_clusters {members size} {
  set span [expr {$size * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set tiles [dict create]
  foreach member $members {
    dict lappend tiles "[expr {int([lindex $member 1] / $span)}] [expr {int([lindex $member 2] / $span)}]" $member
  }
  dict values $tiles
}

# An SRAM gate gets a root-gate clone of its own, whose arrival the SRAM's
# lead is tuned by.
proc sram_gate_of {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc clone_root_gates {clock} {
  global root_gate_cell root_tile
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $root_gate_cell]
  set clones 0
  foreach inst [insts_by_name] {
    if {![string match u_*_gate.u_icg [$inst getName]] || [[[$inst findITerm CLK] getNet] getName] ni [list $clock ${clock}_root]} {
      continue
    }
    $inst swapMaster $master
    set output [[$inst findITerm GCLK] getNet]
    set members {}
    set srams {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {[sram_gate_of $iterm]} {
          lappend srams [list [list $iterm $x $y]]
        } else {
          lappend members [list $iterm $x $y]
        }
      }
    }
    set groups [concat [tile_clusters $members $root_tile] $srams]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [clone_gate $inst $master $index $group]
        incr clones
      }
      $gate setLocation {*}[legal_point {*}[group_centre $group]]
      $gate setPlacementStatus PLACED
      incr index
    }
    utl::info FLW 48 "[$inst getName]: [llength $members] loads in [expr {[llength $groups] - [llength $srams]}] clusters, [llength $srams] SRAM gates"
  }
  utl::info FLW 49 "$clones root-gate clones added on $clock"
}

# ---------------------------------------------------------------------------
# Leaves
# ---------------------------------------------------------------------------
# Below each root gate one level of leaf buffers, each at the centre of the
# loads within leaf_reach um, takes the place of the builder's tree, which
# put three buffer levels below a gate. Register gates and flops get leaves
# of their own, so that the flops, a gate shallower, can be padded.
set leaf_cell  BUFx12f_ASAP7_75t_$clock_tag
set leaf_reach 22.0

proc build_leaves {clock} {
  global leaf_cell leaf_reach
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $leaf_cell]
  set leaves 0
  foreach gate [insts_by_name] {
    if {![string match u_*_gate.u_icg* [$gate getName]] || [[[$gate findITerm CLK] getNet] getName] ne "${clock}_root"} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set gates {}
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          lappend gates [list $iterm $x $y]
        } else {
          lappend flops [list $iterm $x $y]
        }
      }
    }
    set groups {}
    foreach members [list $gates $flops] {
      if {[llength $members]} {
        lappend groups {*}[kmeans_clusters $members $leaf_reach]
      }
    }
    foreach group $groups {
      set buffer [buffer_group $master clkleaf_$leaves clkleaf_net_$leaves $net $group]
      $buffer setLocation {*}[legal_point {*}[group_centre $group]]
      $buffer setPlacementStatus PLACED
      incr leaves
    }
  }
  utl::info FLW 51 "$leaves leaf buffers below the root gates of $clock"
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# The root buffer drives a repeater chain to each of trunk_hubs hubs along
# the north edge, grouped by the root gates' x, and each hub a chain to
# every root gate (and the leaf of the flops behind no gate) of its group.
# Chains run horizontally first and then down, since the SRAM columns leave
# the channels free from the top. Repeaters stand at most
# trunk_step um apart, near the lowest delay a micron of a routed trial
# segment. The kit's width table and rule deck allow no wire of twice the
# width on M6 and M7, so the trunk's rule doubles the spacing only.
set trunk_cell BUFx12f_ASAP7_75t_$clock_tag
set hub_cell   BUFx16f_ASAP7_75t_$clock_tag
set trunk_step 130.0
set trunk_hubs 8

# a chain of repeaters from a driver's output net to a load pin
proc trunk_chain {net x0 y0 iterm name} {
  global trunk_cell trunk_step trunk_repeaters
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $trunk_cell]
  set step   [expr {$trunk_step * [$block getDbUnitsPerMicron]}]
  lassign [$iterm getAvgXY] found x y
  set across [expr {abs($x - $x0)}]
  set length [expr {$across + abs($y - $y0)}]
  set count  [expr {max(1, int(ceil($length / $step)))}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$i * $length / double($count)}]
    if {$along <= $across} {
      set px [expr {$x0 + ($x > $x0 ? $along : -$along)}]
      set py $y0
    } else {
      set px $x
      set py [expr {$y0 + ($y > $y0 ? 1 : -1) * ($along - $across)}]
    }
    set repeater [odb::dbInst_create $block $master ${name}_$i]
    set next [odb::dbNet_create $block ${name}_net_$i]
    $next setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    $repeater setLocation {*}[legal_point $px $py]
    $repeater setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net [$next getName]
    set net $next
    incr trunk_repeaters
  }
  $iterm disconnect
  $iterm connect $net
}

proc build_trunk {clock} {
  global hub_cell trunk_hubs trunk_repeaters
  set block [ord::get_db_block]
  set root [$block findNet ${clock}_root]
  lassign [[[$block findInst clkroot_$clock] findITerm Y] getAvgXY] found root_x root_y
  create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064 M7 0.064}
  set trunk_repeaters 0

  set members {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend members [list $iterm $x $root_y]
    }
  }
  set groups [kmeans_groups $members $trunk_hubs]
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group])}]
    set y $root_y
    set hub [odb::dbInst_create $block [[ord::get_db] findMaster $hub_cell] trunk_hub_$index]
    set net [odb::dbNet_create $block trunk_hub_net_$index]
    $net setSigType CLOCK
    [$hub findITerm Y] connect $net
    lassign [legal_point $x $y] hub_x hub_y
    $hub setLocation $hub_x $hub_y
    $hub setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net [$net getName]
    trunk_chain $root $root_x $root_y [$hub findITerm A] trunk_${index}
    set branch 0
    foreach member $group {
      trunk_chain $net $hub_x $hub_y [lindex $member 0] trunk_${index}_$branch
      incr branch
    }
    incr index
  }
  utl::info FLW 50 "[llength $members] branch points on $index hubs of $clock, $trunk_repeaters repeaters"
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
    set pin [sram_tree_pin $inst]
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

# The pin that an SRAM's clock takes from the tree: the SRAM's own clock
# pin, or the clock input of the gate that drives it alone.
proc sram_gate {sram} {
  set net [[$sram findITerm clk] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sram_tree_pin {sram} {
  set gate [sram_gate $sram]
  if {$gate eq ""} {
    return [$sram findITerm clk]
  }
  return [$gate findITerm CLK]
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
    set sram_pin [sram_tree_pin $sram]
    lassign [$sram_pin getAvgXY] found sram_x sram_y
    set facing [facing_registers $sram]
    set target [expr {[mean_arrival $facing] - $sram_clock_lead}]

    # buffer beside the pin, just off the macro's edge
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
    set net    [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $sram_pin connect $net
    set gate [sram_gate $sram]
    if {$gate eq ""} {
      set box [$sram getBBox]
      set x [expr {$sram_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2 * $units : [$box xMax] + $units}]
    } else {
      set x [expr {$sram_x - 2 * $units}]
    }
    $buffer setLocation $x $sram_y
    $buffer setPlacementStatus PLACED
    incr index

    # feeds below the same gate
    lassign $driver gate output
    set candidates {}
    foreach tree_net [tree_nets [[[$block findInst $gate] findITerm $output] getNet]] {
      set feed [net_driver $tree_net]
      if {$feed eq "" || [string match clkpad_* [[$feed getInst] getName]]} {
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

  # an early SRAM takes pads in front of its own root-gate clone
  global pad_step
  set padded 0
  foreach entry $entries {
    lassign $entry sram buffer facing
    set feed [[net_driver [[$buffer findITerm A] getNet]] getInst]
    set count [expr {int(round(([sram_lead $sram $facing] - $sram_clock_lead) / $pad_step))}]
    if {[string match u_*_gate.u_icg* [$feed getName]] && $count > 0} {
      insert_pads [$feed findITerm CLK] $count
      incr padded $count
    }
  }
  if {$padded} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  foreach entry $entries {
    lassign $entry sram buffer facing
    utl::info FLW 42 [format "%s clock from %s, lead %.1f ps" [$sram getName] \
      [[[$buffer findITerm A] getNet] getName] [sram_lead $sram $facing]]
  }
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
        set buffer [buffer_group $master clksplit_$added clksplit_net_$added $net $group]
        lassign [group_centre $group] x y
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        incr added
      }
    }
  }
  utl::info FLW 49 "[dict size $slow] clock nets over $leaf_slew_limit ps at the register pins, $added leaf buffers added"
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival of all of a clock's
# registers, and every register on a port path has to stay within 5% of
# the period of that mean (R10): 44.45 ps at sign-off, 30 ps planned at the
# clock-tree stage. The tree's branches are padded to one arrival, so the
# port registers are measured and reported, not moved. A scan input reaches
# the first flop of its chain at SI, which is timed in the functional mode
# too, so those flops count as port registers.

# ports whose paths are no port paths: the clocks, and the test inputs,
# which are held in each mode
set port_skew_ignore {core_clk apb_clk scan_en test_mode}

proc is_register_master {master} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]
}

# Registers that an input port reaches at a data, set or reset pin, or
# that reach an output port, through gates.
proc port_registers {} {
  global port_skew_ignore
  set block [ord::get_db_block]
  set found [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $port_skew_ignore} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }

  set seen [dict create]
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[is_register_master $master]} {
        if {[[$iterm getMTerm] getName] ni {CLK SE SI}} {
          dict set found [$inst getName] $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend forward $next
        }
      }
    }
  }

  set seen [dict create]
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[is_register_master $master]} {
      dict set found [$inst getName] $inst
      continue
    }
    foreach input [$inst getITerms] {
      set next [$input getNet]
      if {[$input isInputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend backward $next
      }
    }
  }
  dict values $found
}

# Rising clock arrival at a pin, midway between early and late as sign-off
# takes it, at one corner, in ps.
proc mid_arrival {pin corner {clock core_clk}} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc scan_head_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register_master $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          dict set found [$inst getName] $inst
        }
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  dict values $found
}

# port registers and scan heads against the mean register arrival
proc report_port_registers {corner} {
  global port_skew_target
  sta::worst_slack_cmd max
  set mean [expr {[sta::time_ui_sta [mean_clock_arrival core_clk $corner]] * 1e12}]
  set registers [dict create]
  foreach inst [concat [port_registers] [scan_head_registers]] {
    dict set registers [$inst getName] $inst
  }
  set over 0
  set other 0
  set worst 0.0
  dict for {name inst} $registers {
    set clock [$inst findITerm CLK]
    set time ""
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      set time [mid_arrival [iterm_pin $clock] $corner]
    }
    if {$time eq ""} {
      incr other
      continue
    }
    set worst [expr {max($worst, abs($time - $mean))}]
    if {abs($time - $mean) > $port_skew_target} {
      incr over
      utl::info FLW 91 [format "%s at %+.1f ps from the mean" $name [expr {$time - $mean}]]
    }
  }
  utl::info FLW 90 [format "%d port registers and scan heads on core_clk (%d on no core_clk tree), mean arrival %.1f ps at %s, furthest %.1f ps, %d over %.1f ps" \
    [expr {[dict size $registers] - $other}] $other $mean $corner $worst $over $port_skew_target]
}

# ---------------------------------------------------------------------------
# Balancing by measured arrival
# ---------------------------------------------------------------------------
# The tree builder builds only the APB clock's tree. On core_clk, the
# root buffer, trunk, root gates, leaf buffers and register gates are
# placed above, the flops behind no gate get one leaf buffer on the root
# net, and pad_clock_tree then delays each branch by its measured arrival,
# from the root down, with pad_cell buffers.
set pad_cell  BUFx4_ASAP7_75t_$clock_tag
set pad_step  21.5

# the flops behind no gate get a leaf buffer of their own on the root net
proc free_flops_leaf {clock} {
  global clock_buffers
  set block [ord::get_db_block]
  set net   [$block findNet ${clock}_root]
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_master [[$iterm getInst] getMaster]]} {
      lassign [$iterm getAvgXY] found x y
      lappend members [list $iterm $x $y]
    }
  }
  if {[llength $members] == 0} {
    return
  }
  set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set buffer [buffer_group $master clkfree_$clock ${clock}_free $net $members]
  lassign [group_centre $members] x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 95 "[llength $members] flops behind no gate on leaf buffer clkfree_$clock"
}

# the clock cells below a net: buffers and gates, by their input pin
proc clock_children {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# latest register arrival below each clock cell, in ps, into the array
# named by var, keyed by instance name; returns the latest below the net
proc latest_below {net var} {
  upvar #0 $var latest
  set worst ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set output [clock_output $inst]
      set time ""
      if {$output ne "NULL"} {
        set time [latest_below $output $var]
      }
      set latest([$inst getName]) $time
    } elseif {[is_register_master $master]} {
      set time [clock_arrival [iterm_pin $iterm]]
    } else {
      continue
    }
    if {$time ne "" && ($worst eq "" || $time > $worst)} {
      set worst $time
    }
  }
  return $worst
}

# count pad buffers in front of a clock cell's input pin, beside it
proc insert_pads {iterm count} {
  global pad_cell pad_count
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $pad_cell]
  lassign [$iterm getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block $master clkpad_$pad_count]
    set new    [odb::dbNet_create $block clkpad_net_$pad_count]
    $new setSigType CLOCK
    $iterm disconnect
    $iterm connect $new
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr pad_count
  }
}

proc pad_branch {iterm applied target} {
  global pad_step pad_latest pad_added
  set inst [$iterm getInst]
  set time $pad_latest([$inst getName])
  if {$time eq ""} {
    return
  }
  set count [expr {int(floor(($target - $time - $applied) / $pad_step))}]
  if {$count > 0 && ![info exists ::pad_protected([$inst getName])]} {
    insert_pads $iterm $count
    set applied [expr {$applied + $count * $pad_step}]
    incr pad_added $count
  }
  set output [clock_output $inst]
  if {$output ne "NULL"} {
    foreach child [clock_children $output] {
      pad_branch $child $applied $target
    }
  }
}

# The nets inside a pad chain feed no SRAM and take no moved register,
# which would slow the chain's small buffers: in a trial, a chain net that
# fed two SRAM buffers and took moved port registers put 45 ps on the
# writer's registers below it.
#
# mean delay of the pad buffers at the slow corner, in ps
proc pad_delay {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkpad_* [$inst getName]]} {
      set in  [clock_arrival [get_pins [$inst getName]/A]]
      set out [clock_arrival [get_pins [$inst getName]/Y]]
      if {$in ne "" && $out ne ""} {
        lappend times [expr {$out - $in}]
      }
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The first round takes the latest register as the target. Each round
# measures the arrivals with placement parasitics and the pad buffers'
# delay, and pads every branch whose latest register is a pad's delay or
# more under the target.
proc pad_clock_tree {clock rounds} {
  global pad_latest pad_added pad_count pad_step
  if {![info exists pad_count]} {
    set pad_count 0
  }
  set root [[ord::get_db_block] findNet ${clock}_root]
  set target ""
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    array unset pad_latest
    set latest [latest_below $root pad_latest]
    if {$target eq ""} {
      set target $latest
    }
    set measured [pad_delay]
    if {$measured ne ""} {
      set pad_step $measured
    }
    set pad_added 0
    foreach child [clock_children $root] {
      pad_branch $child 0.0 $target
    }
    utl::info FLW 96 [format "round %d: latest register at %.1f ps, target %.1f ps, pad delay %.1f ps, %d pad buffers added" \
      $round $latest $target $pad_step $pad_added]
    if {$pad_added == 0} {
      break
    }
  }
}

# No pad goes above a root gate that feeds an SRAM, so that the SRAM keeps
# the trunk's arrival while its facing registers are padded below the gate.
# In a trial with pads above every gate, eight SRAMs led their facing
# registers by -104 to -38 ps.
proc protect_sram_branches {} {
  global sram_clock_nets
  array unset ::pad_protected
  set block [ord::get_db_block]
  foreach entry $sram_clock_nets {
    set inst [$block findInst [lindex [lindex $entry 1] 0]]
    while {$inst ne "NULL" && ![info exists ::pad_protected([$inst getName])]} {
      set ::pad_protected([$inst getName]) 1
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [net_driver [$input getNet]]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
    }
  }
}

# register arrivals of a clock: earliest, mean, latest, in ps
proc report_register_arrivals {clock} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register_master [$inst getMaster]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set time [clock_arrival [iterm_pin $iterm] $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set times [lsort -real $times]
  utl::info FLW 97 [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $clock [llength $times] \
    [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
