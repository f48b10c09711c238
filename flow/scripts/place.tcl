# ============================================================================
# place.tcl : setup repair and detailed placement
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/lib/check.tcl
source flow/lib/report.tcl

set_thread_count $threads
read_timing_libraries slow
read_db $build/3_4_resize.odb
read_constraints sdc/ldm_func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $place_dont_use
estimate_parasitics -placement

repair_timing -setup -repair_tns $setup_repair_tns -max_iterations $setup_repair_iterations -skip_last_gasp

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage 3_place
check_supplies

write_db $build/3_place.odb
