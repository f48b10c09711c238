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

# Port budgets count from the register nearest the mean clock arrival,
# found while the constraints are read, so the parasitics come first.
read_spef $build/5_2_route.spef
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc
free_test_inputs

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Before
# ---------------------------------------------------------------------------
report_stage 5_3_eco_before
report_worst_slack -min

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental
retune_sram_clocks
split_slow_leaves
hold_port_registers slow 1
delay_early_port_registers slow
place_port_buffers
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns -max_iterations $setup_repair_iterations
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_limit
set_placement_padding -global -left 1 -right 1
detailed_placement

# Nets on new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 50 "[dict size $touched] nets rerouted by the ECO"

global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# Left in place, the old wires of untouched nets kept the router from
# reaching pins next to the new cells (DRT-1231), so every signal net is
# routed again along its guides.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

write_db $build/5_3_eco.odb
