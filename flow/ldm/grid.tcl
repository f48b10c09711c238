# ============================================================================
# grid.tcl : ldm supplies and power grid definitions
# ============================================================================
# The floorplan builds this grid with pdngen, and the timing ECO rebuilds it
# on the routed database (pdngen -ripup, then pdngen) before every signal
# net is routed again, so that a grid change reaches a routed database.

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.600 -pitch 10.0 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 12.5 -offset 4.000

# The default via arrays between these straps break the cut spacing rules
# of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAMs' supply stripes run east to west on M4 and are reached by M5
# straps laid over each macro. The core grid stops the grid halo short of
# each macro, less than the rows' halo, so that the rail along a row's edge
# next to a macro gets its vias: with the rows' 1.08 um that rail lay on
# the halo's edge and was fed only from its ends (run 009: VSS drop 2.75%
# in the rows under the work buffers).
set grid_halo 0.5

define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
