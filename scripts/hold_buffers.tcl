# ============================================================================
# hold_buffers.tcl : hold buffers traced to their paths
# ============================================================================
# usage: SPEF=FILE CSV=FILE openroad -no_init -no_splash -exit -db DATABASE scripts/hold_buffers.tcl
# At FF, functional constraints with the test inputs free, as the flow
# repairs hold. A chain is a hold buffer whose input is not driven by
# another one, with every hold buffer below it. Each chain is given the
# worst hold path through its head, classed by its start and end pins, and
# the capture clock's arrival less the launch clock's (skew, ps).

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/ldm/clock.tcl

foreach name {SPEF CSV} {
  if {![info exists ::env($name)]} {
    puts "hold_buffers: FAIL: $name is not given"
    exit 1
  }
}
if {![file exists $::env(SPEF)]} {
  puts "hold_buffers: FAIL: $::env(SPEF) does not exist"
  exit 1
}
read_timing_libraries [list fast]
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc
free_test_inputs
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_worst_slack -min

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc driven_by_hold_buffer {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [is_hold_buffer [$other getInst]]} {
      return 1
    }
  }
  return 0
}

# number of hold buffers in the tree below a chain's head
proc chain_size {head} {
  set size 0
  set pending [list $head]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr size
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  return $size
}

proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set type [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* $type]} {
    return sram
  }
  if {[string match ICG* $type]} {
    return "gate $name"
  }
  if {[string match SDF* $type] || [string match DFF* $type]} {
    return "register $name"
  }
  return logic
}

# The path's pins run from its endpoint back through the launch clock's
# tree to the clock port, so the startpoint is the first port or register
# output on the way back.
proc path_start {path} {
  foreach pin [lrange [$path pins] 1 end] {
    if {[get_property $pin is_port]} {
      return $pin
    }
    set class [pin_class $pin]
    if {($class eq "sram" || [string match "register *" $class]) && [get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return [lindex [$path pins] end]
}

# latest arrival at the clock pin of the cell that launches from a pin
proc launch_arrival {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[get_property $clock_pin lib_pin_name] in {CLK clk}} {
      return [clock_arrival $clock_pin]
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set output [open $::env(CSV) w]
puts $output "head,buffers,class,start,end,slack_ps,skew_ps"
array set chains {}
array set buffers {}
array set skews {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst] || [driven_by_hold_buffer [$inst findITerm A]]} {
    continue
  }
  set name [$inst getName]
  set size [chain_size $inst]
  set ends [find_timing_paths -path_delay min -through [get_pins $name/Y]]
  if {[llength $ends] == 0} {
    set class "no path"
    puts $output "$name,$size,$class,,,,"
  } else {
    set end    [lindex $ends 0]
    set start  [path_start [$end path]]
    set class  "[pin_class $start] to [pin_class [$end pin]]"
    set skew   ""
    set launch [launch_arrival $start]
    if {$launch ne ""} {
      set skew [format %.2f [expr {[$end target_clk_delay] * 1e12 - $launch}]]
      lappend skews($class) $skew
    }
    puts $output [format "%s,%d,%s,%s,%s,%.2f,%s" $name $size $class \
      [get_full_name $start] [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] $skew]
  }
  incr chains($class)
  incr buffers($class) $size
  incr total $size
}
close $output

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
puts [format "%-32s %7s %8s %14s" class chains buffers "median skew"]
foreach class [lsort -command {apply {{a b} {expr {$::buffers($b) - $::buffers($a)}}}} [array names buffers]] {
  set median ""
  if {[info exists skews($class)]} {
    set sorted [lsort -real $skews($class)]
    set median [format "%.1f ps" [lindex $sorted [expr {[llength $sorted] / 2}]]]
  }
  puts [format "%-32s %7d %8d %14s" $class $chains($class) $buffers($class) $median]
}
puts "hold buffers: $total in [array size chains] classes"
