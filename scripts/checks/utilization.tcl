# ============================================================================
# utilization.tcl : outline, utilization and aspect ratio
# ============================================================================
# usage: [UTILIZATION="MIN MAX"] [ASPECT="MIN MAX"]
#        openroad -no_init -no_splash -exit -db DATABASE scripts/checks/utilization.tcl
# UTILIZATION is in percent of the core area, ASPECT is height over width.

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization: FAIL: no database loaded, give it with -db"
  exit 1
}

proc band {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  set limits $::env($name)
  if {[llength $limits] != 2 || ![string is double -strict [lindex $limits 0]]
      || ![string is double -strict [lindex $limits 1]]} {
    puts "utilization: FAIL: $name must be two numbers, not \"$limits\""
    exit 1
  }
  return $limits
}

set utilization_band [band UTILIZATION]
set aspect_band      [band ASPECT]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set die_width   [expr {double([$die dx]) / $micron}]
set die_height  [expr {double([$die dy]) / $micron}]
set core_width  [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set core_area   [expr {$core_width * $core_height}]

if {$core_area <= 0.0} {
  puts "utilization: FAIL: [$block getName] has no core area"
  exit 1
}

# ---------------------------------------------------------------------------
# Instance area
# ---------------------------------------------------------------------------
# Fill and decap (LEF class CORE SPACER) are left out, so that the figure
# stays that of the placed design after filling.
set macro_area 0.0
set cell_area  0.0
set macros     0
set cells      0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
set aspect      [expr {$die_height / $die_width}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts [format "%-16s %10s %10s %12s" outline "width um" "height um" "area um2"]
puts [format "%-16s %10.2f %10.2f %12.1f" die $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "%-16s %10.2f %10.2f %12.1f" core $core_width $core_height $core_area]
puts ""
puts [format "%-16s %10s %12s %10s" instances count "area um2" "of core"]
puts [format "%-16s %10d %12.1f %9.1f%%" macros $macros $macro_area [expr {100.0 * $macro_area / $core_area}]]
puts [format "%-16s %10d %12.1f %9.1f%%" "standard cells" $cells $cell_area [expr {100.0 * $cell_area / $core_area}]]
puts [format "%-16s %10d %12.1f %9.1f%%" all [expr {$macros + $cells}] [expr {$macro_area + $cell_area}] $utilization]
puts ""
puts [format "aspect ratio %.3f, die height over width" $aspect]

set faults {}
if {[llength $utilization_band]} {
  lassign $utilization_band low high
  if {$utilization < $low || $utilization > $high} {
    lappend faults [format "utilization %.1f%% is outside %s%% to %s%%" $utilization $low $high]
  }
}
if {[llength $aspect_band]} {
  lassign $aspect_band low high
  if {$aspect < $low || $aspect > $high} {
    lappend faults [format "aspect ratio %.3f is outside %s to %s" $aspect $low $high]
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "utilization: FAIL: $fault"
  }
  exit 1
}
if {[llength $utilization_band] || [llength $aspect_band]} {
  puts "utilization: pass"
} else {
  puts "utilization: reported, no band given"
}
