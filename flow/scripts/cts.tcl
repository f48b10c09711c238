# ============================================================================
# cts.tcl : clock tree and repair at the slow and fast corners
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/lib/check.tcl
source flow/lib/report.tcl
source flow/ldm/clock.tcl

set_thread_count $threads
read_timing_libraries {slow fast}
read_db $build/3_place.odb
read_constraints sdc/ldm_func.sdc
free_test_inputs

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# core_clk: root buffer at the pin, register gates cloned to their flops,
# unit root gates cloned at their load clusters and SRAM gates, one level
# of leaf buffers, and a trunk of repeaters from the root buffer through
# hubs on the north edge to every root gate. The tree builder builds
# apb_clk alone. Branches are then padded to the latest register's
# arrival, except above the SRAM gates, whose leads are set when the SRAMs
# are attached.
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# APB root gate
# ---------------------------------------------------------------------------
# The APB root gate is placed in a row just inside the north edge, next to
# its clock pin, so that its gated branch starts at the root. The flop that
# drives its enable, with any repair buffers behind it, is placed beside it.
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set pitch      [expr {2 * $row_height}]
set apb_pin    [[$block findBTerm apb_clk] getBBox]
set apb_x      [expr {([$apb_pin xMin] + [$apb_pin xMax]) / 2}]
set apb_y      [expr {[$core yMax] - 4 * $row_height}]

set count 0
foreach gate [insts_by_name] {
  if {![string match u_*_gate.u_icg [$gate getName]] || [[[$gate findITerm CLK] getNet] getName] ne "apb_clk"} {
    continue
  }
  replace_cell [$gate getName] $root_gate_cell
  set gate_x [expr {$apb_x + ($count % 4 - 2) * 4 * $pitch}]
  set gate_y [expr {$apb_y - ($count / 4) * $pitch}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  incr count

  # enable flop and its buffers
  set enable_net [[$gate findITerm ENA] getNet]
  set step 1
  while {$enable_net ne "NULL"} {
    set driver ""
    foreach iterm [$enable_net getITerms] {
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
    set enable_net [[$driver findITerm A] getNet]
  }
}
utl::info FLW 40 "$count unit root gates placed at their clock pins"

# ---------------------------------------------------------------------------
# Root buffer
# ---------------------------------------------------------------------------
# The port drives one buffer beside its pin. Driven straight into the tree,
# its wire took 60 to 75 ps behind the port's driving cell.
set port_net    [$block findNet core_clk]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkroot_core_clk]
set root_net    [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
set core_pin [[$block findBTerm core_clk] getBBox]
$root_buffer setLocation [expr {([$core_pin xMin] + [$core_pin xMax]) / 2}] [expr {[$core_pin yMin] - 3000}]
$root_buffer setPlacementStatus PLACED

# ---------------------------------------------------------------------------
# Register gates
# ---------------------------------------------------------------------------
# Synthesis gives each register enable one gate, up to 130 flops across a
# unit. Each gate is cloned for every group of at most clone_size flops in
# a tile, placed at the group's centre, so that it drives its flops as a
# leaf with no tree below it.
set register_gate_cell ICGx2_ASAP7_75t_$clock_tag
set clone_size         24
set clone_tile         25.0

set units  [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $register_gate_cell]
set gates  0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_*_gate.u_icg [$gate getName]]} {
    continue
  }
  $gate swapMaster $master
  incr gates
  set output [[$gate findITerm GCLK] getNet]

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

  # the gate itself takes the first group
  set index 0
  foreach loads $groups {
    set sized [register_gate_master [llength $loads]]
    if {$index == 0} {
      set clone $gate
      $clone swapMaster $sized
    } else {
      set clone [clone_gate $gate $sized $index $loads]
      incr clones
    }
    lassign [group_centre $loads] x y
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 44 "$gates register gates sized to their flops, $clones clones added"

# ---------------------------------------------------------------------------
# Root-gate clones
# ---------------------------------------------------------------------------
# Each unit root gate on core_clk is cloned for every root_tile square of
# its loads (register gates and flops) and for every SRAM gate. Each clone
# takes the unit's enable and test_mode nets and stands at the centre of
# its loads, where the trunk ends.
set root_tile 60.0

set master [[ord::get_db] findMaster $root_gate_cell]
set clones 0
foreach gate [insts_by_name] {
  if {![string match u_*_gate.u_icg [$gate getName]] || [[[$gate findITerm CLK] getNet] getName] ni {core_clk core_clk_root}} {
    continue
  }
  $gate swapMaster $master
  set output [[$gate findITerm GCLK] getNet]
  set members {}
  set sram_gates {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {[sram_gate_of $iterm]} {
        lappend sram_gates [list [list $iterm $x $y]]
      } else {
        lappend members [list $iterm $x $y]
      }
    }
  }
  set groups [concat [tile_clusters $members $root_tile] $sram_gates]
  set index 0
  foreach loads $groups {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [clone_gate $gate $master $index $loads]
      incr clones
    }
    $clone setLocation {*}[legal_point {*}[group_centre $loads]]
    $clone setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 48 "[$gate getName]: [llength $members] loads in [expr {[llength $groups] - [llength $sram_gates]}] clusters, [llength $sram_gates] SRAM gates"
}
utl::info FLW 49 "$clones root-gate clones added on core_clk"

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, so the SRAM clock pins
# are taken off before the tree is built and attached once it exists.
set sram_clock_nets {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set pin [sram_tree_pin $sram]
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 43 "the clock of [$sram getName] has no driving gate"
  }
  lappend sram_clock_nets [list $sram $driver]
  $pin disconnect
}
utl::info FLW 41 "[llength $sram_clock_nets] SRAM clock pins taken off the tree"

# ---------------------------------------------------------------------------
# Leaves
# ---------------------------------------------------------------------------
# Below each root gate one level of leaf buffers, each at the centre of the
# loads within leaf_reach um, takes the place of the builder's tree, which
# put three buffer levels below a gate. Register gates and flops get leaves
# of their own, so that the flops, a gate shallower, can be padded.
set leaf_cell  BUFx12f_ASAP7_75t_$clock_tag
set leaf_reach 22.0

set master [[ord::get_db] findMaster $leaf_cell]
set leaves 0
foreach gate [insts_by_name] {
  if {![string match u_*_gate.u_icg* [$gate getName]] || [[[$gate findITerm CLK] getNet] getName] ne "core_clk_root"} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set gate_loads {}
  set flop_loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_loads [list $iterm $x $y]
      } else {
        lappend flop_loads [list $iterm $x $y]
      }
    }
  }
  set groups {}
  foreach members [list $gate_loads $flop_loads] {
    if {[llength $members]} {
      lappend groups {*}[kmeans_clusters $members $leaf_reach]
    }
  }
  foreach loads $groups {
    set leaf [buffer_group $master clkleaf_$leaves clkleaf_net_$leaves $output $loads]
    $leaf setLocation {*}[legal_point {*}[group_centre $loads]]
    $leaf setPlacementStatus PLACED
    incr leaves
  }
}
utl::info FLW 51 "$leaves leaf buffers below the root gates of core_clk"

# flops behind no gate
set members {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [is_register_master [[$iterm getInst] getMaster]]} {
    lassign [$iterm getAvgXY] found x y
    lappend members [list $iterm $x $y]
  }
}
if {[llength $members]} {
  set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set leaf [buffer_group $master clkfree_core_clk core_clk_free $root_net $members]
  lassign [group_centre $members] x y
  $leaf setLocation [expr {round($x)}] [expr {round($y)}]
  $leaf setPlacementStatus PLACED
  utl::info FLW 95 "[llength $members] flops behind no gate on leaf buffer clkfree_core_clk"
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# The root buffer drives a repeater chain to each of trunk_hubs hubs along
# the north edge, grouped by the root gates' x, and each hub a chain to
# every root gate (and the leaf of the flops behind no gate) of its group.
# Chains run horizontally first and then down, since the SRAM columns leave
# the channels free from the top. The kit's width table and rule deck allow
# no wire of twice the width on M6 and M7, so the trunk's rule doubles the
# spacing only.
set hub_cell   BUFx16f_ASAP7_75t_$clock_tag
set trunk_hubs 8

lassign [[$root_buffer findITerm Y] getAvgXY] found root_x root_y
create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064 M7 0.064}
set trunk_repeaters 0

set members {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend members [list $iterm $x $root_y]
  }
}
set groups [kmeans_groups $members $trunk_hubs]
set index 0
foreach loads $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap member $loads {lindex $member 1}]] / double([llength $loads])}]
  set hub [odb::dbInst_create $block [[ord::get_db] findMaster $hub_cell] trunk_hub_$index]
  set hub_net [odb::dbNet_create $block trunk_hub_net_$index]
  $hub_net setSigType CLOCK
  [$hub findITerm Y] connect $hub_net
  lassign [legal_point $x $root_y] hub_x hub_y
  $hub setLocation $hub_x $hub_y
  $hub setPlacementStatus PLACED
  assign_ndr -ndr clock_trunk -net [$hub_net getName]
  trunk_chain $root_net $root_x $root_y [$hub findITerm A] trunk_${index}
  set branch 0
  foreach member $loads {
    trunk_chain $hub_net $hub_x $hub_y [lindex $member 0] trunk_${index}_$branch
    incr branch
  }
  incr index
}
utl::info FLW 50 "[llength $members] branch points on $index hubs of core_clk, $trunk_repeaters repeaters"

set_placement_padding -global -left 1 -right 1
detailed_placement

# apb_clk tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets apb_clk \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
report_register_arrivals core_clk

# ---------------------------------------------------------------------------
# Balancing
# ---------------------------------------------------------------------------
# No pad goes above a root gate that feeds an SRAM, so that the SRAM keeps
# the trunk's arrival while its facing registers are padded below the gate.
# In a trial with pads above every gate, eight SRAMs led their facing
# registers by -104 to -38 ps.
array unset pad_protected
foreach entry $sram_clock_nets {
  set cell [$block findInst [lindex [lindex $entry 1] 0]]
  while {$cell ne "NULL" && ![info exists pad_protected([$cell getName])]} {
    set pad_protected([$cell getName]) 1
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
  }
}

# Each branch is delayed by its measured arrival, from the root down, with
# pad_cell buffers. The first round takes the latest register as the
# target. Each round measures the arrivals with placement parasitics and
# the pad buffers' delay, and pads every branch whose latest register is a
# pad's delay or more under the target.
set pad_count 0
set target ""
for {set pad_round 0} {$pad_round < 5} {incr pad_round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  array unset pad_latest
  set latest_arrival [latest_below $root_net pad_latest]
  if {$target eq ""} {
    set target $latest_arrival
  }
  set measured [pad_delay]
  if {$measured ne ""} {
    set pad_step $measured
  }
  set pad_added 0
  foreach child [clock_children $root_net] {
    pad_branch $child 0.0 $target
  }
  utl::info FLW 96 [format "round %d: latest register at %.1f ps, target %.1f ps, pad delay %.1f ps, %d pad buffers added" \
    $pad_round $latest_arrival $target $pad_step $pad_added]
  if {$pad_added == 0} {
    break
  }
}
report_register_arrivals core_clk

# Port budgets count from the mean arrival at the registers once the tree
# exists, so the constraints are read again with propagated clocks.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc
free_test_inputs

# ---------------------------------------------------------------------------
# SRAM clock feeds
# ---------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# tree net below the same gate whose arrival gives the lead over the
# registers that face it.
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
  set sram_buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  set sram_net    [odb::dbNet_create $block sram_clk_$index]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm Y] connect $sram_net
  $sram_pin connect $sram_net
  if {[sram_gate $sram] eq ""} {
    set box [$sram getBBox]
    set x [expr {$sram_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2 * $units : [$box xMax] + $units}]
  } else {
    set x [expr {$sram_x - 2 * $units}]
  }
  $sram_buffer setLocation $x $sram_y
  $sram_buffer setPlacementStatus PLACED
  incr index

  # Feeds below the same gate, never from inside a pad chain, because an
  # SRAM buffer slows the chain's small buffers. In a trial, a chain net
  # that fed two SRAM buffers and took moved port registers put 45 ps on
  # the writer's registers below it.
  lassign $driver driver_name driver_pin
  set candidates {}
  foreach tree_net [tree_nets [[[$block findInst $driver_name] findITerm $driver_pin] getNet]] {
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
  lappend entries [list $sram $sram_buffer $facing $target $candidates 25.0 {}]
}

# Feed arrival plus the buffer and its wire is first taken as 25 ps and
# 0.3 ps a micron, then corrected for each SRAM by what the last trial
# gave. All SRAMs are tried together, so each trial costs one estimate.
for {set trial 0} {$trial < 4} {incr trial} {
  set changed 0
  set updated {}
  foreach entry $entries {
    lassign $entry sram sram_buffer facing target candidates offset tried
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
    set best [pick_feed [list $sram $sram_buffer $facing $target $candidates $offset $names]]
    if {$best ne ""} {
      set input [$sram_buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $best 0]
      lappend tried $best
      incr changed
    }
    lappend updated [list $sram $sram_buffer $facing $target $candidates $offset $tried]
  }
  set entries $updated
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$changed == 0} {
    break
  }
}

# an early SRAM takes pads in front of its own root-gate clone
set padded 0
foreach entry $entries {
  lassign $entry sram sram_buffer facing
  set feed [[net_driver [[$sram_buffer findITerm A] getNet]] getInst]
  set pads [expr {int(round(([sram_lead $sram $facing] - $sram_clock_lead) / $pad_step))}]
  if {[string match u_*_gate.u_icg* [$feed getName]] && $pads > 0} {
    insert_pads [$feed findITerm CLK] $pads
    incr padded $pads
  }
}
if {$padded} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

foreach entry $entries {
  lassign $entry sram sram_buffer facing
  utl::info FLW 42 [format "%s clock from %s, lead %.1f ps" [$sram getName] \
    [[[$sram_buffer findITerm A] getNet] getName] [sram_lead $sram $facing]]
}
report_port_registers slow

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -clock core_clk

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
repair_design
repair_timing -setup -repair_tns $setup_repair_tns -max_iterations $setup_repair_iterations -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_worst_slack -min
check_supplies

write_db $build/4_cts.odb
