# ============================================================================
# trunk_segment.tcl : delay a micron of a routed clock trunk, cells included
# ============================================================================
# usage: OUT=dir DIR=h|v openroad -no_init -no_splash -exit scripts/trunk_segment.tcl
#
# A scratch block of repeater chains, each 400 um long and running along M6
# (DIR=h) or M7 (DIR=v), one for every repeater, wire rule and spacing
# below. The flow's routers route it on M6 and M7, the platform's rules
# extract it, and each chain is read at SS. A chain's rate is the delay from
# its second repeater's input to its last one's, over their distance, so it
# holds cells and wire and neither end. Writes OUT/trunk_DIR.csv.

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/ldm/clock.tcl

set out $::env(OUT)
set dir $::env(DIR)
file mkdir $out
set_thread_count 4

set repeaters {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set spacings  {60 100 140 180}
set length    400.0
# rule: name, then width and spacing on M6 and M7 in um; the kit's width
# table on both layers allows 0.032, 0.16, 0.288 and wider, and its rule
# deck forbids even multiples of 0.032
set rules {
  default {}         {}
  2w2s    0.064      0.064
  w160s64 0.160      0.064
}
set layer [expr {$dir eq "h" ? "M6" : "M7"}]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
set chains {}
foreach repeater $repeaters {
  foreach {rule width space} $rules {
    foreach spacing $spacings {
      lappend chains [list c[llength $chains] $repeater $rule $spacing [expr {int($length / $spacing) + 1}]]
    }
  }
}
set v [open $out/seg_$dir.v w]
puts $v "module seg ([join [concat [lmap c $chains {string cat [lindex $c 0] _in}] [lmap c $chains {string cat [lindex $c 0] _out}]] {, }]);"
foreach chain $chains {
  lassign $chain name repeater rule spacing count
  puts $v "  input ${name}_in; output ${name}_out;"
  for {set i 0} {$i < $count} {incr i} {
    set a [expr {$i == 0 ? "${name}_in" : "${name}_n$i"}]
    set y [expr {$i == $count - 1 ? "${name}_out" : "${name}_n[expr {$i + 1}]"}]
    puts $v "  $repeater ${name}_b$i (.A($a), .Y($y));"
  }
}
puts $v "endmodule"
close $v

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_timing_libraries slow
read_verilog $out/seg_$dir.v
link_design seg

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------
# chains 25 um apart, each starting 20 um inside the die
set pitch 25.0
set side  [expr {$length + 60.0}]
set depth [expr {[llength $chains] * $pitch + 40.0}]
if {$dir eq "h"} {
  initialize_floorplan -die_area [list 0 0 $side $depth] -core_area [list 5 5 [expr {$side - 5}] [expr {$depth - 5}]] -site $site
} else {
  initialize_floorplan -die_area [list 0 0 $depth $side] -core_area [list 5 5 [expr {$depth - 5}] [expr {$side - 5}]] -site $site
}
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set index 0
foreach chain $chains {
  lassign $chain name repeater rule spacing count
  set across [expr {20.0 + $index * $pitch}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {20.0 + $i * $spacing}]
    set inst [$block findInst ${name}_b$i]
    if {$dir eq "h"} {
      $inst setLocation [expr {round($along * $units)}] [expr {round($across * $units)}]
    } else {
      $inst setLocation [expr {round($across * $units)}] [expr {round($along * $units)}]
    }
    $inst setPlacementStatus PLACED
  }
  incr index
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement

# ---------------------------------------------------------------------------
# Rules and routing
# ---------------------------------------------------------------------------
foreach {rule width space} $rules {
  if {$width ne ""} {
    create_ndr -name $rule -width [list M6 $width M7 $width] -spacing [list M6 $space M7 $space]
  }
}
foreach chain $chains {
  lassign $chain name repeater rule spacing count
  if {$rule ne "default"} {
    foreach net [$block getNets] {
      if {[string match ${name}_* [$net getName]]} {
        assign_ndr -ndr $rule -net [$net getName]
      }
    }
  }
}
# The chains are clocks, which the global router keeps on the clock layers
# M6 and M7; pins are reached from below, as in the flow.
foreach chain $chains {
  lassign $chain name
  create_clock -name $name -period 1000 [get_ports ${name}_in]
}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -verbose
detailed_route -output_drc $out/drc_$dir.rpt -verbose 1
write_db $out/seg_$dir.odb
# the router writes its report even when it is clean
if {![file exists $out/drc_$dir.rpt]} {
  utl::error FLW 52 "the router wrote no violation report"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $out/drc_$dir.rpt]]]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/seg_$dir.spef
read_spef $out/seg_$dir.spef

# ---------------------------------------------------------------------------
# Timing at SS
# ---------------------------------------------------------------------------
set_input_transition 20 [all_inputs]
set_load 2 [all_outputs]
set_output_delay 0 -clock [lindex [all_clocks] 0] [all_outputs]
sta::worst_slack_cmd max

set csv [open $out/trunk_$dir.csv w]
puts $csv "chain,layer,repeater,rule,spacing_um,repeaters,rate_ps_per_um,stage_ps,cell_ps,wire_ps,slew_ps,router_violations"
foreach chain $chains {
  lassign $chain name repeater rule spacing count
  set first [clock_arrival [get_pins ${name}_b1/A] $name]
  set last  [clock_arrival [get_pins ${name}_b[expr {$count - 1}]/A] $name]
  set stages [expr {$count - 2}]
  set cells 0.0
  for {set i 1} {$i < $count - 1} {incr i} {
    set cells [expr {$cells + [clock_arrival [get_pins ${name}_b$i/Y] $name] - [clock_arrival [get_pins ${name}_b$i/A] $name]}]
  }
  set stage [expr {($last - $first) / $stages}]
  set cell  [expr {$cells / $stages}]
  set slew  [expr {[get_property [get_pins ${name}_b[expr {$count - 2}]/A] slew_max]}]
  puts $csv [format "%s,%s,%s,%s,%d,%d,%.3f,%.1f,%.1f,%.1f,%.1f,%d" $name $layer $repeater $rule $spacing $count \
    [expr {$stage / $spacing}] $stage $cell [expr {$stage - $cell}] $slew $violations]
}
close $csv
puts [exec cat $out/trunk_$dir.csv]
