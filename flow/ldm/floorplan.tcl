# ============================================================================
# floorplan.tcl : ldm outline, macros and pins
# ============================================================================

set block       [ord::get_db_block]
set units       [$block getDbUnitsPerMicron]
set row_height  0.270
set site_width  0.054

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The outline was fixed at RTL freeze (the specification's outline figures):
# the frozen RTL's cells and macros at 48% utilization, 1.3 times as tall as
# wide. It no longer follows each synthesis; the floorplan check fails when a
# run's outline differs.
set sb_macros {}
set wb_macros {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  switch [$master getName] {
    fakeram7_2048x39 {
      lappend sb_macros $inst
      set macro_area [expr {$macro_area + $area}]
    }
    fakeram7_256x256 {
      lappend wb_macros $inst
      set macro_area [expr {$macro_area + $area}]
    }
    default {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# 2.16 um is a whole number of rows and of M4 tracks
set margin $core_margin
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $margin}]
set die_uy  [expr {$core_uy + $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      $site

source $platform/openRoad/make_tracks.tcl

utl::info FLW 1 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# ---------------------------------------------------------------------------
# Symbol buffers
# ---------------------------------------------------------------------------
# One tier along the south edge, layer pairs 0 to 3 from west to east. Bank 0
# of a layer is mirrored so that its pins face bank 1 across the channel that
# holds their registers, and the pairs stand back to back.
set sb_master [[lindex $sb_macros 0] getMaster]
set sb_width  [expr {[$sb_master getWidth] / double($units)}]
set sb_height [expr {[$sb_master getHeight] / double($units)}]
set channel   14.0
set pair      [expr {2 * $sb_width + $channel}]
set tier      [expr {4 * $pair}]
set side      [expr {($core_width - $tier) / 2}]

# rows narrower than 14 um beside a macro get no tap
if {$side < 14.0} {
  utl::error FLW 2 [format "the symbol-buffer tier leaves %.1f um at the sides" $side]
}

set sb_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sb_macros]
set x [expr {$core_lx + $side}]

foreach {bank0 bank1} $sb_macros {
  set x [snap_up $x $site_width]
  place_macro -macro_name [$bank0 getName] -location [list $x $core_ly] -orientation MY -exact

  set x [snap_up [expr {$x + $sb_width + $channel}] $site_width]
  place_macro -macro_name [$bank1 getName] -location [list $x $core_ly] -orientation R0 -exact

  set x [expr {$x + $sb_width}]
}

# ---------------------------------------------------------------------------
# Work buffers
# ---------------------------------------------------------------------------
# North of the tier, on either side of the butterfly datapath, which gets a
# quarter of the core width between their pin edges.
set wb_width  [expr {[[[lindex $wb_macros 0] getMaster] getWidth] / double($units)}]
set datapath  [expr {$core_width / 4}]
set centre    [expr {$core_lx + $core_width / 2}]
set wb_y      [snap [expr {$core_ly + $sb_height + 16.0}] 2.16]
set wb_west   [snap [expr {$centre - $datapath / 2 - $wb_width}] $site_width]
set wb_east   [snap [expr {$centre + $datapath / 2}] $site_width]

set wb_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $wb_macros]
place_macro -macro_name [[lindex $wb_macros 0] getName] -location [list $wb_west $wb_y] -orientation MY -exact
place_macro -macro_name [[lindex $wb_macros 1] getName] -location [list $wb_east $wb_y] -orientation R0 -exact

foreach inst [concat $sb_macros $wb_macros] {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Streams enter on the upper halves of the west and east edges, next to the
# writer and the back end. Everything else is on the north edge, with
# core_clk in its middle.
set west_pins  [get_ports {eq_*}]
set east_pins  [get_ports {llr_*}]
set north_west [get_ports {desc_* core_rst_n}]
set north_east [get_ports {apb_* test_mode scan_*}]

set half    [expr {$die_uy / 2}]
set quarter [expr {$die_ux / 4}]

set_io_pin_constraint -pin_names $west_pins  -region left:$half-$die_uy
set_io_pin_constraint -pin_names $east_pins  -region right:$half-$die_uy
set_io_pin_constraint -pin_names $north_west -region top:$quarter-[expr {2 * $quarter - 2}]
set_io_pin_constraint -pin_names $north_east -region top:[expr {2 * $quarter + 2}]-[expr {4 * $quarter}]

# place_pin centres the pin on its location, so the location sits half a
# pin inside the edge to keep the pin within the die.
place_pin -pin_name core_clk -layer $pin_layer_north -location [list [expr {$die_ux / 2}] [expr {$die_uy - 0.096}]] -pin_size {0.024 0.192}
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north
