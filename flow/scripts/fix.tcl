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

read_routed_timing $build/5_3_eco.spef

set block [ord::get_db_block]

report_stage 5_3_fix_before
report_worst_slack -min
utl::info FLW 65 "[sta::max_slew_violation_count] pins over their slew limit before the fixes"

set before [cell_places]

# ---------------------------------------------------------------------------
# Fixes
# ---------------------------------------------------------------------------
# Slews first, on the extracted wires; then hold, whose new buffers are the
# only nets with estimated parasitics.
global_route -start_incremental
size_sram_gates
split_tie_nets
upsize_slew_drivers
repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent $fix_buffer_limit
set_placement_padding -global -left 1 -right 1

# Cells that keep their master and place stay where they are.
set locked {}
foreach inst [$block getInsts] {
  if {[unchanged $inst $before] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on new, resized or moved cells are routed again.
utl::info FLW 66 "[release_changed_nets $before] nets rerouted by the fixes"

global_route -end_incremental -congestion_report_file $reports/5_3_fix_congestion.rpt
# A routed block's ECO route can stop on a pin without access (DRT-1231) on
# nets it did not touch; the ECO stage then routed every net again, and so
# does this one.
if {[catch {detailed_route -output_drc $reports/5_3_fix_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  utl::warn FLW 67 "detailed route stopped ($message), every signal net is routed again"
  release_signal_wires
  detailed_route -output_drc $reports/5_3_fix_drc.rpt -droute_end_iter 64 -verbose 1
}
global_connect

write_db $build/5_3_fix.odb
