# ============================================================================
# load.tcl : libraries, databases and constraints
# ============================================================================

proc read_timing_libraries {names} {
  global cell_libs macro_libs

  # the kit's SIMPLE libraries time some arcs from output pins
  suppress_message STA 1212

  define_corners {*}$names
  foreach corner $names {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# A constraint that matches nothing only warns in OpenSTA, so every warning
# while the file is read stops the run. When the file is read a second time,
# after the tree, the enables released below warn that they are tied (STA-1521).
proc read_constraints {sdc} {
  global released_pins

  tee -variable messages -file /dev/null [list read_sdc $sdc]
  foreach line [split $messages "\n"] {
    if {[regexp {\[WARNING ([A-Z]+-[0-9]+)\]} $line -> code] && $code ne "STA-1521"} {
      utl::error FLW 3 "$sdc: $line"
    }
  }

  # OpenSTA passes no clock edge through an ICG whose enable or test enable
  # is tied high, which leaves its registers untimed. Sign-off times them, so
  # the flow takes such a pin as unknown.
  set released_pins {}
  foreach gate [get_cells -hierarchical -filter {ref_name =~ ICG*}] {
    foreach pin [get_pins -of_objects $gate -filter {direction == input}] {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter {direction == output}]
      if {[llength $driver] && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set_logic_dc $pin
        lappend released_pins [get_full_name $pin]
      }
    }
  }
}

# Shift paths (QN to SI) are timed only while scan_en is free, so the flow
# frees it wherever hold is repaired. test_mode is freed as well, because
# electrical repair skips a net held constant, and its net reaches the root
# gates after they have been moved. Sign-off holds both in each mode.
proc free_test_inputs {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
