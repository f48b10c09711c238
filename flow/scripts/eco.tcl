# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/ldm/clock.tcl
source flow/ldm/eco.tcl

set_thread_count $threads
read_db $build/5_2_route.odb

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Rebuilt from its definitions, so that a grid change reaches a routed
# database; every signal net is routed again below. pdngen runs before the
# timing libraries are read: with them loaded, its supply pins stop the
# session (ORD-2008).
source flow/ldm/grid.tcl
pdngen -ripup
pdngen
global_connect

read_timing_libraries {slow fast}

read_routed_timing $build/5_2_route.spef

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Before
# ---------------------------------------------------------------------------
report_stage 5_3_eco_before
report_worst_slack -min

set before [cell_places]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental
split_slow_leaves
pad_port_registers slow
report_port_registers slow
place_port_buffers
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns -max_iterations $setup_repair_iterations
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_limit
set_placement_padding -global -left 1 -right 1
detailed_placement

# Nets on new, resized or moved cells are routed again.
utl::info FLW 50 "[release_changed_nets $before] nets rerouted by the ECO"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
release_signal_wires
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

write_db $build/5_3_eco.odb
