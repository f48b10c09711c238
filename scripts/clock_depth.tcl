# ============================================================================
# clock_depth.tcl : the latest core_clk register's clock path, and each
# register's arrival without the pad buffers above it
# ============================================================================
# usage: SPEF=FILE [CSV=FILE] openroad -no_init -no_splash -exit -db DATABASE scripts/clock_depth.tcl
# At SS with the given parasitics. The path is printed stage by stage; the
# pad-free arrival of a register is its arrival less the delay of every
# clkpad_ buffer above it, each pad's delay read from its own input to the
# next cell's input (cell and output wire). CSV, if given, receives a row
# per register: pad-free arrival, arrival, pad delay, pin.

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/ldm/clock.tcl

if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
  puts "clock_depth: FAIL: give the parasitics with SPEF"
  exit 1
}
read_timing_libraries [list slow]
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
sta::worst_slack_cmd max

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc clock_input {inst} {
  foreach term {A CLK} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# delay of the pads above an instance's clock input, in ps
proc pads_above {inst} {
  global pads_memo
  set name [$inst getName]
  if {[info exists pads_memo($name)]} {
    return $pads_memo($name)
  }
  set total 0.0
  set input [clock_input $inst]
  if {$input ne "" && [$input getNet] ne "NULL"} {
    set driver [net_driver [$input getNet]]
    if {$driver ne ""} {
      set above [$driver getInst]
      set total [pads_above $above]
      if {[string match clkpad_* [$above getName]]} {
        set total [expr {$total + [clock_arrival [iterm_pin $input]] - [clock_arrival [iterm_pin [$above findITerm A]]]}]
      }
    }
  }
  set pads_memo($name) $total
  return $total
}

# ---------------------------------------------------------------------------
# Arrivals with and without pads
# ---------------------------------------------------------------------------
set rows {}
set srams {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set time [clock_arrival $pin core_clk]
  if {$time eq ""} {
    puts "clock_depth: FAIL: no core_clk arrival at [get_full_name $pin]"
    exit 1
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set pads [pads_above $inst]
  set row [list [expr {$time - $pads}] $time $pads [get_full_name $pin]]
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    lappend srams $row
  } else {
    lappend rows $row
  }
}
set rows [lsort -real -index 0 $rows]
puts [format "clock_depth: %d registers, arrival %.1f to %.1f ps, without pads %.1f to %.1f ps" [llength $rows] \
  [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] \
  [lindex $rows 0 0] [lindex $rows end 0]]
foreach row [lsort -index 3 $srams] {
  lassign $row free time pads name
  puts [format "clock_depth: SRAM %-36s arrival %6.1f ps, pads %5.1f ps" $name $time $pads]
}
if {[info exists ::env(CSV)]} {
  set handle [open $::env(CSV) w]
  puts $handle "free_ps,arrival_ps,pads_ps,pin"
  foreach row $rows {
    puts $handle [join $row ,]
  }
  close $handle
}

# ---------------------------------------------------------------------------
# The latest register's path
# ---------------------------------------------------------------------------
set latest [lindex [lsort -real -index 1 $rows] end]
puts [format "clock_depth: latest register %s at %.1f ps" [lindex $latest 3] [lindex $latest 1]]
set iterm [[sta::sta_to_db_inst [get_cells [file dirname [lindex $latest 3]]]] findITerm CLK]
set stages {}
while {1} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} {
    break
  }
  set inst [$driver getInst]
  lassign [$driver getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found lx ly
  set input [clock_input $inst]
  set in [expr {$input eq "" ? "" : [clock_arrival [iterm_pin $input]]}]
  lappend stages [list [$inst getName] [[$inst getMaster] getName] $in [clock_arrival [iterm_pin $driver]] \
    [clock_arrival [iterm_pin $iterm]] [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($units)}]]
  if {$input eq ""} {
    break
  }
  set iterm $input
}
puts [format "%-36s %-22s %8s %8s %8s %8s" cell master input output load wire_um]
foreach stage [lreverse $stages] {
  lassign $stage name master in out load distance
  puts [format "%-36s %-22s %8s %8.1f %8.1f %8.1f" $name $master [expr {$in eq "" ? "-" : [format %.1f $in]}] $out $load $distance]
}
