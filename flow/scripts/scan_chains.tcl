# ============================================================================
# scan_chains.tcl : scan chain stitching in placement order
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl

set_thread_count $threads
read_db $build/3_2_place_gp.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock of each scan flop
# ---------------------------------------------------------------------------
# Before the tree a flop's clock net is a port net or the output of one or
# two clock gates, so the root is found by walking back through them.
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
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}

set flops(core_clk) {}
set flops(apb_clk)  {}
set skipped {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }

  # A synchronizer's first stage samples another clock's signal, so it stays
  # out of the chains and keeps its scan input tied.
  if {[string match *.meta* [$inst getName]]} {
    lappend skipped [$inst getName]
    continue
  }

  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($root)]} {
    utl::error FLW 30 "scan flop [$inst getName] is clocked from '$root'"
  }
  lappend flops($root) $inst
}
utl::info FLW 31 "[llength $skipped] synchronizer first stages left out of the chains"

# ---------------------------------------------------------------------------
# Placement order
# ---------------------------------------------------------------------------
# Flops are ordered in bands of 10 um, west to east in even bands and east
# to west in odd ones. Flops on one clock net (behind one clock gate) stay
# together, with the groups in that order by their centre, because a shift
# path between two gated branches meets their skew at the fast corner and
# would need hold buffers. The order is then cut into chains of equal length.
set band [expr {10 * [$block getDbUnitsPerMicron]}]

proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc group_order {insts band} {
  array set groups {}
  foreach inst $insts {
    lappend groups([[[$inst findITerm CLK] getNet] getName]) $inst
  }

  set centres {}
  foreach net [lsort [array names groups]] {
    set members {}
    set x_sum 0
    set y_sum 0
    foreach inst $groups($net) {
      lassign [$inst getLocation] x y
      lappend members [list $x $y $inst]
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $members]
    lappend centres [list [expr {$x_sum / $count}] [expr {$y_sum / $count}] $members]
  }

  set ordered {}
  foreach centre [serpentine $centres $band] {
    foreach member [serpentine [lindex $centre 2] $band] {
      lappend ordered [lindex $member 2]
    }
  }
  utl::info FLW 35 "[llength $centres] clock nets in [llength $insts] flops"
  return $ordered
}

set chain_clock {}
set chain_flops {}
foreach {clock count first} {core_clk 16 0 apb_clk 1 16} {
  set ordered [group_order $flops($clock) $band]
  set total   [llength $ordered]
  set start   0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lappend chain_clock $clock
    lappend chain_flops [lrange $ordered $start [expr {$end - 1}]]
    set start $end
  }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# SDFH has only QN, so each stage inverts the shifted bit. The scan input
# port gets a buffer of its own, and the scan output reuses the port buffer
# that synthesis put behind the RTL's tie.
set buffer_master [$db findMaster $buffer]
set handle [open $build/scan_chains.txt w]
puts $handle "# chain clock position instance"

for {set chain 0} {$chain < [llength $chain_flops]} {incr chain} {
  set members [lindex $chain_flops $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$in_port getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set previous  [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $previous
  set pin  [$in_port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED

  set position 0
  foreach flop $members {
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous

    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $previous
    }
    puts $handle "$chain [lindex $chain_clock $chain] $position [$flop getName]"
    incr position
  }

  set out_port   [$block findBTerm "scan_out\[$chain\]"]
  set out_driver ""
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  if {$out_driver eq "" || ![string match BUF* [[$out_driver getMaster] getName]]} {
    utl::error FLW 32 "scan_out\[$chain\] has no port buffer"
  }
  set out_input [$out_driver findITerm A]
  $out_input disconnect
  $out_input connect $previous

  utl::info FLW 33 "chain $chain on [lindex $chain_clock $chain]: [llength $members] flops"
}
close $handle

# ---------------------------------------------------------------------------
# Unused ties
# ---------------------------------------------------------------------------
# The scan inputs were tied low until now, one tie cell for each flop. Ties
# whose net has no load left are removed with their net.
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
utl::info FLW 34 "$removed unused tie cells removed"

global_connect
write_db $build/3_3_scan_chains.odb
