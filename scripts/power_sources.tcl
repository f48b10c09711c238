# ============================================================================
# power_sources.tcl : bump feed points for the sign-off IR analysis
# ============================================================================

# Prints the [power] sources of signoff/ldm.toml. Each rail is fed on its M9
# straps at points of a 50 um grid, standing for the SoC's bump array, and
# the VSS grid sits 25 um off the VDD grid in both directions.
# Usage: openroad -no_init -no_splash -exit -db DATABASE scripts/power_sources.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch 50.0

foreach {name offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] $box]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]

  # every other strap, so that the columns are 50 um apart
  set columns {}
  foreach {entry skipped} [expr {$name eq "VDD" ? $straps : [lrange $straps 1 end]}] {
    set box [lindex $entry 1]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set points {}
    for {set y $offset} {$y < [$box yMax] / double($units)} {set y [expr {$y + $pitch}]} {
      if {$y > [$box yMin] / double($units)} {
        lappend points [format {["M9", %.2f, %.0f]} $x $y]
      }
    }
    lappend columns [join $points ", "]
  }
  puts "sources.$name = \["
  foreach column $columns {
    puts "  $column,"
  }
  puts "\]"
}
