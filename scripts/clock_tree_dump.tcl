# ============================================================================
# clock_tree_dump.tcl : clock net segments with arrivals, for a picture
# ============================================================================
# usage: CSV=FILE openroad -no_init -no_splash -exit -db DATABASE scripts/clock_tree_dump.tcl
# SPEF names the parasitics, else they are estimated from placement.

source flow/ldm/setup.tcl
source flow/lib/load.tcl
source flow/ldm/clock.tcl

read_timing_libraries slow
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc
sta::worst_slack_cmd max

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CSV) w]
puts $out "x0,y0,x1,y1,arrival_ps,kind"

# every net below core_clk, driver to each load
set nets [list [$block findNet core_clk]]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  set driver [net_driver $net]
  if {$driver eq ""} {
    set port [[$block findBTerm core_clk] getBBox]
    set x0 [expr {([$port xMin] + [$port xMax]) / 2 / $units}]
    set y0 [expr {([$port yMin] + [$port yMax]) / 2 / $units}]
    set arrival 0.0
  } else {
    lassign [$driver getAvgXY] found x0 y0
    set x0 [expr {$x0 / $units}]
    set y0 [expr {$y0 / $units}]
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set type [[$inst getMaster] getName]
    lassign [$iterm getAvgXY] found x1 y1
    if {[string match BUF* $type] || [string match ICG* $type]} {
      set kind [expr {[string match ICG* $type] ? "gate" : "buffer"}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[[$inst getMaster] isBlock]} {
      set kind sram
    } else {
      set kind register
    }
    puts $out [format "%.2f,%.2f,%.2f,%.2f,%.1f,%s" $x0 $y0 [expr {$x1 / $units}] [expr {$y1 / $units}] $arrival $kind]
  }
}
close $out
