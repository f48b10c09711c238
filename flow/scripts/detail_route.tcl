# ============================================================================
# detail_route.tcl : detailed routing on M2 to M7
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl

set_thread_count $threads
read_db $build/5_1_grt.odb
source flow/ldm/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/5_2_route.odb
