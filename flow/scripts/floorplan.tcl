# ============================================================================
# floorplan.tcl : floorplan, taps and power grid
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/lib/check.tcl

set_thread_count $threads
read_timing_libraries slow

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design
read_constraints sdc/ldm_func.sdc

source flow/ldm/floorplan.tcl
source flow/ldm/pdn.tcl

check_macros
check_supplies

write_db $build/2_floorplan.odb
