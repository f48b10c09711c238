# ============================================================================
# scan.tcl : scan flop replacement
# ============================================================================

source flow/ldm/setup.tcl
source flow/lib/load.tcl

set_thread_count $threads
read_timing_libraries slow
read_db $build/2_floorplan.odb

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# ---------------------------------------------------------------------------
# Scan input tie
# ---------------------------------------------------------------------------
# Chains are stitched after placement. Until then every scan input is tied
# low, one tie cell for each flop.
set tie_master [$db findMaster $tie_low]
set tie        [odb::dbInst_create $block $tie_master scan_tie]
set tie_net    [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

# ---------------------------------------------------------------------------
# Flop replacement
# ---------------------------------------------------------------------------
# ASAP7's scan flops have the data pins of DFFHQN and add SE and SI, so
# swapMaster refuses them. Each flop is rebuilt under its own name instead.
set count 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQN(x[12]_ASAP7_75t_[A-Z]+)$} [[$flop getMaster] getName] -> variant]} {
    continue
  }
  set name [$flop getName]
  $flop rename ${name}_replaced
  set scan [odb::dbInst_create $block [$db findMaster SDFH$variant] $name]

  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$flop findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net

  odb::dbInst_destroy $flop
  incr count
}

# ---------------------------------------------------------------------------
# Register clock gates
# ---------------------------------------------------------------------------
# Synthesis ties the test enable of its ICGs low. In shift every gate must
# pass the clock, so the test enable joins scan_en. The unit root gates
# take test_mode from the RTL and keep it.
set gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set enable [$gate findITerm SE]
  set net    [$enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
utl::info FLW 21 "$gates clock gates take scan_en"

global_connect
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low/L]
utl::info FLW 20 "$count flops replaced by scan flops"

write_db $build/3_1_scan.odb
