# ============================================================================
# global_place.tcl : global placement and port buffers
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/lib/check.tcl

set_thread_count $threads
read_timing_libraries slow
read_db $build/3_1_scan.odb
read_constraints sdc/ldm_func.sdc
check_constrained

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $place_dont_use

# Placement is driven by wire length here. A timing-driven run calls the
# resizer twice on every net, which takes over half an hour at this size,
# and the repair stage that follows sees the same paths.
buffer_ports -inputs -outputs
global_placement -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
check_macros
check_supply_pins
write_db $build/3_2_place_gp.odb
