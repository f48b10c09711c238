# ============================================================================
# cts.tcl : clock tree and repair at the slow and fast corners
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/lib/check.tcl
source flow/lib/report.tcl
source flow/ldm/clock.tcl

set_thread_count $threads
read_timing_libraries {slow fast}
read_db $build/3_place.odb
read_constraints sdc/ldm_func.sdc
free_test_inputs

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# core_clk: root buffer at the pin, register gates cloned to their flops,
# unit root gates cloned at their load clusters and SRAM gates, one level
# of leaf buffers, and a trunk of repeaters from the root buffer through
# hubs on the north edge to every root gate (flow/ldm/clock.tcl). The tree
# builder builds apb_clk alone. Branches are then padded to the latest
# register's arrival, except above the SRAM gates, whose leads are set when
# the SRAMs are attached.
place_root_gates
insert_root_buffer core_clk
clone_register_gates
clone_root_gates core_clk
detach_sram_clocks
build_leaves core_clk
free_flops_leaf core_clk
build_trunk core_clk
set_placement_padding -global -left 1 -right 1
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets apb_clk \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
report_register_arrivals core_clk
protect_sram_branches
pad_clock_tree core_clk 5
report_register_arrivals core_clk

# Port budgets count from the mean arrival at the registers once the tree
# exists, so the constraints are read again with propagated clocks.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc
free_test_inputs
attach_sram_clocks
report_port_registers slow

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -clock core_clk

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
repair_design
repair_timing -setup -repair_tns $setup_repair_tns -max_iterations $setup_repair_iterations -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_worst_slack -min
check_supplies

write_db $build/4_cts.odb
