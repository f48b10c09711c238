# ============================================================================
# global_route.tcl : global routing and repair on its parasitics
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/lib/check.tcl
source flow/lib/report.tcl
source flow/ldm/clock.tcl

set_thread_count $threads
read_timing_libraries {slow fast}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc
free_test_inputs

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# M2 carries the cells' pin access and M3 the rails' vias, so both keep
# more of their tracks free than the upper layers.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Hold is repaired after the tree and again in the ECO on extracted
# parasitics. In run 004 the hold repair here showed no progress on 1,150
# failing endpoints for over 45 minutes.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $setup_repair_tns -max_iterations $setup_repair_iterations -skip_last_gasp

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
global_connect

# ASAP7's technology LEF has no antenna rules, so this finds nothing to do
# there and is kept for the flow's order.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

estimate_parasitics -global_routing
report_stage 5_1_grt
report_worst_slack -min
check_placement -verbose

write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb
