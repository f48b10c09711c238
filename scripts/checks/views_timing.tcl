# ============================================================================
# views_timing.tcl : port slacks of the flat block or its Liberty view
# ============================================================================
# usage: openroad -no_init -no_splash -exit scripts/checks/views_timing.tcl
# ROLE is flat (the view netlist with its SPEF) or view (the Liberty view in
# a wrapper), CORNER is SS, TT or FF, OUT names the table written. VIEWS
# holds the committed views, VIEW_BUILD the large ones, and LIBERTY may name
# another folder for the Liberty views.

source flow/ldm/setup.tcl
source flow/lib/load.tcl

set role       $::env(ROLE)
set name       $::env(CORNER)
set corner     [dict get {SS slow TT typical FF fast} $name]
set views      $::env(VIEWS)
set view_build $::env(VIEW_BUILD)
set liberty    $views
if {[info exists ::env(LIBERTY)]} {
  set liberty $::env(LIBERTY)
}

proc fail {message} {
  puts "views_timing: FAIL: $message"
  exit 1
}

if {$role ni {flat view}} {
  fail "ROLE is $role, use flat or view"
}

set_thread_count $threads
read_timing_libraries [list $corner]
read_lef $tech_lef

# ---------------------------------------------------------------------------
# Flat block
# ---------------------------------------------------------------------------
if {$role eq "flat"} {
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $view_build/ldm.v
  link_design $design
  read_spef $view_build/ldm.spef

  # The view's arcs start from an ideal clock edge at its clock pins, so the
  # block is timed here without a driver on its clock ports. With one, its
  # early and late delays would part setup from hold by a few picoseconds.
  set handle [open sdc/ldm_func.sdc r]
  set text [read $handle]
  close $handle
  if {[regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text] != 1} {
    fail "sdc/ldm_func.sdc does not set the driving cell on \[all_inputs\] in one line"
  }
  set flat_sdc [file rootname $::env(OUT)].sdc
  set handle [open $flat_sdc w]
  puts -nonewline $handle $text
  close $handle

  set ::clock_tree_built 1
  read_constraints $flat_sdc
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Liberty view in a wrapper
# ---------------------------------------------------------------------------
# The wrapper's ports take the view's pin names, so the port constraints
# name the same objects as in the block.
if {$role eq "view"} {
  read_lef $views/ldm.lef
  read_liberty -corner $corner -max $liberty/ldm_$name.lib
  read_liberty -corner $corner -min $liberty/ldm_${name}_min.lib

  set master [[ord::get_db] findMaster ldm]
  if {$master eq "NULL"} {
    fail "$views/ldm.lef has no macro ldm"
  }
  array set lowest {}
  array set highest {}
  array set direction {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $pin -> pin index
    set direction($pin) [string tolower [$mterm getIoType]]
    if {$index ne ""} {
      set lowest($pin)  [expr {[info exists lowest($pin)] ? min($lowest($pin), $index) : $index}]
      set highest($pin) [expr {[info exists highest($pin)] ? max($highest($pin), $index) : $index}]
    }
  }

  set wrapper $view_build/ldm_${name}_wrapper.v
  set handle [open $wrapper w]
  set pins [lsort [array names direction]]
  puts $handle "module ldm_wrapper ([join $pins {, }]);"
  foreach pin $pins {
    set range [expr {[info exists lowest($pin)] ? "\[$highest($pin):$lowest($pin)\] " : ""}]
    puts $handle "  $direction($pin) $range$pin;"
  }
  puts $handle "  ldm u_ldm ("
  puts $handle [join [lmap pin $pins {format "    .%s(%s)" $pin $pin}] ",\n"]
  puts $handle "  );"
  puts $handle "endmodule"
  close $handle

  read_verilog $wrapper
  link_design ldm_wrapper

  source $views/ldm_${name}_arrival.tcl
  read_constraints scripts/checks/views_wrapper.sdc
}

if {[ord::get_db_block] eq "NULL"} {
  fail "no design linked"
}

# write_timing_model takes no derates, so neither side has them.
unset_timing_derate
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ---------------------------------------------------------------------------
# Port slacks
# ---------------------------------------------------------------------------
# worst slack in ps of the paths that the arguments select, or none
proc worst {args} {
  set worst ""
  foreach end [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f [expr {$worst * 1e12}]]
}

# Each reset's bound to its synchronizer is a max_delay that ignores clock
# latency, which no Liberty arc can hold, so resets are compared on their
# paths to the outputs alone.
set resets {core_rst_n apb_rst_n}

set handle [open $::env(OUT) w]
puts $handle "# port direction setup_ps hold_ps, $role at $name"
foreach port [all_inputs -no_clocks] {
  set through {}
  if {[get_full_name $port] in $resets} {
    set through [list -to [all_outputs]]
  }
  puts $handle "[get_full_name $port] in [worst -from $port {*}$through -path_delay max] [worst -from $port {*}$through -path_delay min]"
}
foreach port [all_outputs] {
  puts $handle "[get_full_name $port] out [worst -to $port -path_delay max] [worst -to $port -path_delay min]"
}
close $handle
puts "views_timing: $role at $name, [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs in $::env(OUT)"
