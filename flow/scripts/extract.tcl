# ============================================================================
# extract.tcl : parasitic extraction of a routed stage
# ============================================================================
# STAGE names the database. Extraction drops the router's patches from the
# database in memory, so this session writes only the SPEF.

source flow/ldm/setup.tcl

set_thread_count $threads
set stage $::env(STAGE)
read_db $build/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
