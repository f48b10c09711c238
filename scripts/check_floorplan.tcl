# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# usage: openroad -no_init -no_splash -exit -db DATABASE scripts/check_floorplan.tcl
# DAMAGE=rotate turns one symbol buffer and DAMAGE=chain breaks one scan
# chain before the check, to see it fail.

source flow/ldm/setup.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_floorplan: FAIL: no database loaded, give it with -db"
  exit 1
}
set units  [$block getDbUnitsPerMicron]
set faults {}

proc fault {message} {
  global faults
  lappend faults $message
  puts "check_floorplan: $message"
}

proc um {value} {
  global units
  expr {$value / double($units)}
}

set sb_macros {}
set wb_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { lappend sb_macros $inst }
    fakeram7_256x256 { lappend wb_macros $inst }
  }
}
set by_name   {apply {{a b} {string compare [$a getName] [$b getName]}}}
set sb_macros [lsort -command $by_name $sb_macros]
set wb_macros [lsort -command $by_name $wb_macros]

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) eq "rotate"} {
  [lindex $sb_macros 0] setPlacementStatus PLACED
  [lindex $sb_macros 0] setOrient R0
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set core        [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set aspect      [expr {$core_height / $core_width}]

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set instance_area [expr {$instance_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $instance_area / $core_area}]

puts [format "check_floorplan: core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  $core_width $core_height $aspect $utilization]

# The outline is fixed at RTL freeze: the core and die must match it exactly.
set die [$block getDieArea]
set expected_core [list [expr {$core_sites * 0.054}] [expr {$core_rows * 0.270}]]
set expected_die  [list [expr {[lindex $expected_core 0] + 2 * $core_margin}] \
                        [expr {[lindex $expected_core 1] + 2 * $core_margin}]]
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) eq "outline"} {
  set expected_core [list [expr {[lindex $expected_core 0] + 0.054}] [lindex $expected_core 1]]
}
foreach {what got want} [list \
    "core width"  $core_width          [lindex $expected_core 0] \
    "core height" $core_height         [lindex $expected_core 1] \
    "die width"   [um [$die dx]]       [lindex $expected_die 0] \
    "die height"  [um [$die dy]]       [lindex $expected_die 1]] {
  if {abs($got - $want) > 0.0005} {
    fault [format "%s %.3f um differs from the frozen outline's %.3f um" $what $got $want]
  }
}
puts [format "check_floorplan: die %.2f x %.2f um (%.0f um2)" [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}]]

if {$aspect < 1.25 || $aspect > 1.35} {
  fault [format "aspect %.3f is outside 1.25 to 1.35 (height over width)" $aspect]
}
if {$utilization < 45.0 || $utilization > 56.0} {
  fault [format "utilization %.1f%% is outside 45%% to 56%%" $utilization]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Eight symbol buffers on the south edge, each layer's banks facing each
# other (MY then R0) across the register channel, pairs west to east.
if {[llength $sb_macros] != 8 || [llength $wb_macros] != 2} {
  fault "expected 8 symbol buffers and 2 work buffers, found [llength $sb_macros] and [llength $wb_macros]"
}

set previous_x -1
foreach {bank0 bank1} $sb_macros {
  foreach inst [list $bank0 $bank1] expected {MY R0} {
    if {[$inst getOrient] ne $expected} {
      fault "[$inst getName] has orientation [$inst getOrient], expected $expected"
    }
    if {[[$inst getBBox] yMin] != [$core yMin]} {
      fault "[$inst getName] is not on the south edge of the core"
    }
  }
  set channel [um [expr {[[$bank1 getBBox] xMin] - [[$bank0 getBBox] xMax]}]]
  if {$channel < 13.5 || $channel > 14.5} {
    fault [format "channel between [$bank0 getName] and [$bank1 getName] is %.2f um, expected 14" $channel]
  }
  if {[[$bank0 getBBox] xMin] <= $previous_x} {
    fault "[$bank0 getName] is not east of the previous layer pair"
  }
  set previous_x [[$bank1 getBBox] xMax]
}

# Work buffers north of the tier, pin edges facing the datapath between them.
set tier_top [[[lindex $sb_macros 0] getBBox] yMax]
foreach inst $wb_macros expected {MY R0} {
  if {[$inst getOrient] ne $expected} {
    fault "[$inst getName] has orientation [$inst getOrient], expected $expected"
  }
  if {[[$inst getBBox] yMin] < $tier_top} {
    fault "[$inst getName] is not north of the symbol-buffer tier"
  }
}
if {[llength $wb_macros] == 2} {
  set west [[lindex $wb_macros 0] getBBox]
  set east [[lindex $wb_macros 1] getBBox]
  if {[$west xMax] >= [$east xMin]} {
    fault "the work buffers are not west and east of the datapath"
  }
}

# Keep-outs: rows stop at least a micron short of every macro, so that no
# cell can be placed against one.
set halo [expr {round(1.0 * $units)}]
foreach macro [concat $sb_macros $wb_macros] {
  set box [$macro getBBox]
  set lx  [expr {[$box xMin] - $halo}]
  set ly  [expr {[$box yMin] - $halo}]
  set ux  [expr {[$box xMax] + $halo}]
  set uy  [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $lx && [$row_box xMin] < $ux && [$row_box yMax] > $ly && [$row_box yMin] < $uy} {
      fault "row [$row getName] enters the keep-out of [$macro getName]"
      break
    }
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set die    [$block getDieArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
set half   [expr {($die_ly + $die_uy) / 2}]
set top_signal_layer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box  [$bterm getBBox]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_layer} {
      fault "supply pin $name is on $layer, expected $supply_layer"
    }
    continue
  }

  if {$layer eq "" || [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_signal_layer} {
    fault "signal pin $name is on layer '$layer', above M7 or missing"
  }

  switch -glob $name {
    eq_* {
      if {[$box xMin] != $die_lx || $y < $half} {
        fault "pin $name is not on the upper half of the west edge"
      }
    }
    llr_* {
      if {[$box xMax] != $die_ux || $y < $half} {
        fault "pin $name is not on the upper half of the east edge"
      }
    }
    default {
      if {[$box yMax] != $die_uy} {
        fault "pin $name is not on the north edge"
      }
    }
  }
}

set clock_pin [$block findBTerm core_clk]
set clock_x   [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
if {abs($clock_x - ($die_lx + $die_ux) / 2) > 0.05 * ($die_ux - $die_lx)} {
  fault "core_clk is not at the middle of the north edge"
}

# ---------------------------------------------------------------------------
# Routing layers of the flow
# ---------------------------------------------------------------------------
if {![regexp {^M\d+-M(\d+)$} $signal_layers -> top] || $top > 7} {
  fault "the flow routes signals on $signal_layers, above M7"
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Every flop but the asynchronously cleared reset synchronizer stages is a
# scan flop on scan_en, and every clock gate opens in test.
set plain 0
set scan  0

# the port net, or a net that buffers from placement repair drive from it
proc source_port {net} {
  global port_of
  if {[info exists port_of($net)]} {
    return $port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL"} {
          set port [source_port $input]
        }
      }
    }
  }
  set port_of($net) $port
  return $port
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
    incr plain
    fault "[$inst getName] ($master) is not a scan flop"
  } elseif {[string match SDFH* $master]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
      fault "scan flop [$inst getName] does not take scan_en"
    }
  } elseif {[string match ICG* $master]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ni {scan_en test_mode}} {
      fault "clock gate [$inst getName] does not open in test"
    }
  }
}
puts "check_floorplan: $scan scan flops, $plain plain flops"

# Chains 0 to 15 shift on core_clk and chain 16 on apb_clk. Each is traced
# from its scan input port through SI and QN to its scan output port.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) eq "chain"} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match *.meta* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  [[$block findInst [lindex [lsort $names] 100]] findITerm SI] disconnect
}

proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKBUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# the next SI on a net, through any buffers
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* $master]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set chained {}
set lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
  set clock  [expr {$chain < 16 ? "core_clk" : "apb_clk"}]
  set port   [$block findBTerm "scan_in\[$chain\]"]
  set iterm  [next_scan_input [$port getNet]]
  set length 0
  set last   ""
  while {$iterm ne ""} {
    set flop [$iterm getInst]
    if {[dict exists $chained [$flop getName]]} {
      fault "chain $chain loops at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $chain
    if {[clock_root [[$flop findITerm CLK] getNet]] ne $clock} {
      fault "chain $chain on $clock holds [$flop getName], clocked otherwise"
    }
    incr length
    set last  $flop
    set iterm [next_scan_input [[$flop findITerm QN] getNet]]
  }
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    fault "chain $chain does not reach scan_out\[$chain\] (broken after $length flops)"
  }
  if {$last ne "" && [string match *.meta* [$last getName]]} {
    fault "chain $chain ends on synchronizer first stage [$last getName]"
  }
  lappend lengths $length
}
puts "check_floorplan: chain lengths $lengths"

set core_lengths [lrange $lengths 0 15]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fault "core_clk chains are not balanced: $core_lengths"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $chained $name]} {
    continue
  }
  if {![string match *.meta* $name]} {
    fault "scan flop $name is on no chain"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {[llength $faults]} {
  puts "check_floorplan: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_floorplan: PASS"
