# ============================================================================
# clock_tree.tcl : insertion delay, skew and SRAM clock lead
# ============================================================================
# usage: openroad -no_init -no_splash -exit -db DATABASE scripts/checks/clock_tree.tcl
# SPEF names the parasitics, else they are estimated from placement.
# CORNER is slow (default) or fast.

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/ldm/clock.tcl

set insertion_limit(core_clk) 300.0
# Each SRAM clock leads its facing registers by 20 to 60 ps at SS, judged
# after extraction; at FF it must not fall behind them.
set check_lead_band(slow) {20.0 60.0}
set check_lead_band(fast) {0.0 1e9}

proc fail {message} {
  puts "clock_tree: FAIL: $message"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no database loaded, give it with -db"
}

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, use slow or fast"
}

# ---------------------------------------------------------------------------
# Tree structure
# ---------------------------------------------------------------------------
# driving buffers and inverters below a net, through clock gates
proc tree_buffers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match *INV* $master] && ![string match ICG* $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {![string match ICG* $master]} {
          incr count
        }
        incr count [tree_buffers [$output getNet]]
      }
    }
  }
  return $count
}

foreach clock {core_clk apb_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$clock has no port or net in [$block getName]"
  }
  set buffers($clock) [tree_buffers [$port getNet]]
  if {$buffers($clock) == 0} {
    fail "$clock has no clock buffers, the tree is not built"
  }
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
read_timing_libraries [list $corner]
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    fail "$::env(SPEF) does not exist"
  }
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# arrivals for the path iterators
sta::worst_slack_cmd max

set faults {}

# ---------------------------------------------------------------------------
# Insertion delay and skew
# ---------------------------------------------------------------------------
puts "clock_tree: corner $corner, parasitics from $parasitics, late rising arrivals in ps"
puts ""
puts [format "%-10s %7s %8s %8s %8s %8s %8s" clock sinks buffers min mean max skew]

foreach clock {core_clk apb_clk} {
  set times {}
  set missing {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      continue
    }
    set time [clock_arrival $pin $clock]
    if {$time eq ""} {
      lappend missing [get_full_name $pin]
    } else {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    fail "$clock reaches no register"
  }
  if {[llength $missing]} {
    lappend faults "$clock has no propagated arrival at [llength $missing] registers, such as [lindex $missing 0]"
  }

  set minimum($clock) [tcl::mathfunc::min {*}$times]
  set maximum($clock) [tcl::mathfunc::max {*}$times]
  set mean($clock)    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew($clock)    [expr {$maximum($clock) - $minimum($clock)}]
  puts [format "%-10s %7d %8d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] $buffers($clock) \
    $minimum($clock) $mean($clock) $maximum($clock) $skew($clock)]
}

# ---------------------------------------------------------------------------
# SRAM clock lead
# ---------------------------------------------------------------------------
# The lead is the mean arrival at the registers that launch into the SRAM's
# address, data and enable pins through buffers or capture its read data,
# less the arrival at its clock pin.
puts ""
puts [format "%-34s %8s %8s %9s %8s" sram clock facing registers lead]

set srams {}
set facing_pins {}
set sram_facing [dict create]
foreach macro $macros {
  lappend srams {*}[get_cells -quiet -filter "ref_name == $macro"]
}
if {[llength $srams] == 0} {
  fail "no SRAMs in [$block getName]"
}

foreach sram [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
  set name [get_full_name $sram]
  set registers [dict create]
  set clock_pin ""
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      set clock_pin $pin
      continue
    }
    foreach cell [launching_registers $pin] {
      dict set registers [get_full_name $cell] $cell
    }
  }

  foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
    foreach cell [capturing_registers $pin] {
      dict set registers [get_full_name $cell] $cell
    }
  }

  if {$clock_pin eq "" || [$clock_pin net] eq "NULL"} {
    lappend faults "$name has its clock pin unconnected"
    set lead($name) ""
    continue
  }
  set sram_arrival [clock_arrival $clock_pin core_clk]
  if {$sram_arrival eq ""} {
    lappend faults "$name has no core_clk arrival at its clock pin"
    set lead($name) ""
    continue
  }

  set times {}
  set own_pins {}
  dict for {register cell} $registers {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend facing_pins $pin
        lappend own_pins $pin
        set time [clock_arrival $pin core_clk]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  if {[llength $times] == 0} {
    lappend faults "$name has no facing registers on core_clk"
    set lead($name) ""
    continue
  }

  dict set sram_facing $name [list $clock_pin $own_pins]
  set facing      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set lead($name) [expr {$facing - $sram_arrival}]
  puts [format "%-34s %8.1f %8.1f %9d %8.1f" $name $sram_arrival $facing [llength $times] $lead($name)]
}

# ---------------------------------------------------------------------------
# Gate depth
# ---------------------------------------------------------------------------
# Clock gates between the port and a pin, and the mean arrival of a group
# against that of every register. Idle gating must add neither depth nor
# delay to the SRAM and multiplier paths.
proc gate_depth {pin} {
  set depth 0
  set net [$pin net]
  while {$net ne "NULL"} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set type [get_property $cell ref_name]
    if {[string match ICG* $type]} {
      incr depth
    }
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      break
    }
    set net [$next net]
  }
  return $depth
}

set groups [dict create]
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set type [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {$type in $macros} {
    dict lappend groups "SRAM clock pins" $pin
    continue
  }
  dict lappend groups "all registers" $pin
  if {[regexp {^u_idft\.u_twiddle_(upper|lower)\.|\.u_butterfly\.(g_twiddle\[\d+\]\.|twiddled\[)} $name]} {
    dict lappend groups "multiplier registers" $pin
  }
}
foreach pin $facing_pins {
  dict lappend groups "SRAM-facing registers" $pin
}

puts ""
puts [format "%-24s %7s %14s %9s %9s" group pins "gate depths" mean "to mean"]
foreach group {"all registers" "SRAM clock pins" "SRAM-facing registers" "multiplier registers"} {
  if {![dict exists $groups $group]} {
    lappend faults "no $group found"
    continue
  }
  set depths [dict create]
  set times {}
  foreach pin [dict get $groups $group] {
    dict incr depths [gate_depth $pin]
    set time [clock_arrival $pin core_clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [join [lmap depth [lsort -integer [dict keys $depths]] {format "%d:%d" $depth [dict get $depths $depth]}] " "]
  puts [format "%-24s %7d %14s %9.1f %+9.1f" $group [llength $times] $spread $group_mean [expr {$group_mean - $mean(core_clk)}]]
}

# Each SRAM's clock pin and every register that faces it sit behind the
# same number of gates.
puts ""
dict for {name entry} $sram_facing {
  lassign $entry clock_pin pins
  set depth [gate_depth $clock_pin]
  set other 0
  foreach pin $pins {
    if {[gate_depth $pin] != $depth} {
      incr other
    }
  }
  puts [format "clock_tree: %s clock pin at gate depth %d, %d of %d facing registers at another: %s" \
          $name $depth $other [llength $pins] [expr {$other ? "FAIL" : "pass"}]]
  if {$other} {
    lappend faults "$other of [llength $pins] registers facing $name are at another gate depth than its clock pin ($depth)"
  }
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
puts ""
foreach clock {core_clk apb_clk} {
  set line [format "%s insertion min %.1f mean %.1f max %.1f ps" $clock $minimum($clock) $mean($clock) $maximum($clock)]
  if {[info exists insertion_limit($clock)]} {
    set pass [expr {$maximum($clock) <= $insertion_limit($clock)}]
    append line [format ", limit %.0f ps: %s" $insertion_limit($clock) [expr {$pass ? "pass" : "FAIL"}]]
    if {!$pass} {
      lappend faults [format "%s insertion delay %.1f ps is above %.0f ps" $clock $maximum($clock) $insertion_limit($clock)]
    }
  }
  puts "clock_tree: $line"
  puts [format "clock_tree: %s skew %.1f ps" $clock $skew($clock)]
}

foreach name [lsort [array names lead]] {
  if {$lead($name) eq ""} {
    puts "clock_tree: $name lead unknown: FAIL"
    continue
  }
  lassign $check_lead_band($corner) low high
  set pass [expr {$lead($name) >= $low && $lead($name) <= $high}]
  set band [expr {$high < 1e9 ? [format "%.0f to %.0f" $low $high] : [format "at least %.0f" $low]}]
  puts [format "clock_tree: %s lead %.1f ps, %s ps: %s" $name $lead($name) $band [expr {$pass ? "pass" : "FAIL"}]]
  if {!$pass} {
    lappend faults [format "%s clock leads its facing registers by %.1f ps, outside %s ps" $name $lead($name) $band]
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "clock_tree: FAIL: $fault"
  }
  exit 1
}
puts "clock_tree: pass"
