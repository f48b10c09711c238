# ============================================================================
# fix.tcl : slew and hold fixes on the ECO's extracted parasitics
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/ldm/clock.tcl
source flow/ldm/eco.tcl
source flow/ldm/fix.tcl

set_thread_count $threads
read_timing_libraries {slow fast}
read_db $build/5_3_eco.odb

# Port budgets count from the register nearest the mean clock arrival,
# found while the constraints are read, so the parasitics come first.
read_spef $build/5_3_eco.spef
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc
free_test_inputs

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

set block [ord::get_db_block]

report_stage 5_3_fix_before
report_worst_slack -min
utl::info FLW 65 "[sta::max_slew_violation_count] pins over their slew limit before the fixes"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ---------------------------------------------------------------------------
# Fixes
# ---------------------------------------------------------------------------
# Slews first, on the extracted wires; then hold, whose new buffers are the
# only nets with estimated parasitics.
global_route -start_incremental
size_sram_gates
upsize_slew_drivers
repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent $fix_buffer_limit
set_placement_padding -global -left 1 -right 1

# Cells that keep their master and place stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 66 "[dict size $touched] nets rerouted by the fixes"

global_route -end_incremental -congestion_report_file $reports/5_3_fix_congestion.rpt
# A routed block's ECO route can stop on a pin without access (DRT-1231) on
# nets it did not touch; the ECO stage then routed every net again, and so
# does this one.
if {[catch {detailed_route -output_drc $reports/5_3_fix_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  utl::warn FLW 67 "detailed route stopped ($message), every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  detailed_route -output_drc $reports/5_3_fix_drc.rpt -droute_end_iter 64 -verbose 1
}
global_connect

write_db $build/5_3_fix.odb
