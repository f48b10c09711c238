# ============================================================================
# resize.tcl : electrical repair and legalization after global placement
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/lib/check.tcl
source flow/lib/report.tcl

set_thread_count $threads
read_timing_libraries slow
read_db $build/3_3_scan_chains.odb
read_constraints sdc/ldm_func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $place_dont_use
estimate_parasitics -placement

repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

estimate_parasitics -placement
report_stage 3_4_resize
check_supply_pins

write_db $build/3_4_resize.odb
