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
# The RTL instantiates the smallest gate, whose output slew at the slow
# corner is about 120 ps into the first tree buffers, so each unit root
# gate is sized up to this cell.
set root_gate_cell ICGx4_ASAP7_75t_$clock_tag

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
# A register gate's size follows its group: up to 8 flops, up to 16, and
# more.
set register_gate_sizes [list 8 ICGx2_ASAP7_75t_$clock_tag 16 ICGx3_ASAP7_75t_$clock_tag 1000 ICGx4_ASAP7_75t_$clock_tag]

proc register_gate_master {flops} {
  global register_gate_sizes
  foreach {most cell} $register_gate_sizes {
    if {$flops <= $most} {
      return [[ord::get_db] findMaster $cell]
    }
  }
}

# ---------------------------------------------------------------------------
# Clusters and legal points
# ---------------------------------------------------------------------------
set macro_halo 3.0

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

# ---------------------------------------------------------------------------
# Trunk chains
# ---------------------------------------------------------------------------
# Repeaters stand at most trunk_step um apart, near the lowest delay a
# micron of a routed trial segment.
set trunk_cell BUFx12f_ASAP7_75t_$clock_tag
set trunk_step 130.0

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

# the untried feed nearest the target, by estimated arrival and distance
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
# Branches are delayed with pad_cell buffers, taken as pad_step ps each
# until the pads' delay is measured.
set pad_cell  BUFx4_ASAP7_75t_$clock_tag
set pad_step  21.5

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
