# ============================================================================
# final.tcl : fill, final database, DEF and netlist
# ============================================================================

source flow/ldm/setup.tcl

set_thread_count $threads
read_db $build/5_4_recover.odb

# Decap cells are placed after routing only where they touch no wire, so
# the gaps take plain fillers. The filler placer matches each gap's
# neighbours by flavour, so every flavour's fillers are offered.
set fillers {}
foreach {vt tag} $vt_tags {
  foreach size {FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
