# ============================================================================
# check.tcl : checks that stop the flow
# ============================================================================

# Every endpoint and output is timed, every register clocked, and no loop
# is left. Inputs without a delay are the asynchronous ones, which carry a
# path delay instead.
proc check_constrained {} {
  tee -variable messages -file /dev/null [list check_setup -verbose \
    -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay]

  set faults {}
  foreach line [split $messages "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(Warning:|\[)} $name]} {
      continue
    }
    lappend faults $name
  }

  if {[llength $faults]} {
    puts $messages
    utl::error FLW 10 "check_setup finds [llength $faults] unconstrained or unclocked objects"
  }
}

# Macros lie inside the core, on the row and site grid, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set row   [lindex [$block getRows] 0]
  set site  [$row getSite]
  set placed {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
      utl::error FLW 11 "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 12 "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      utl::error FLW 13 "macro $name is off the site and row grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 14 "macro $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
}

# Every supply pin is on its net and every net reaches the block pins.
proc check_supplies {} {
  check_supply_pins
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Every supply pin is on its net. Before legalization the cells' rails
# do not touch the grid, so this is the check of that stage.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 15 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
