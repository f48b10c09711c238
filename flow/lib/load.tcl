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
      if {[string match *_SEQ_* [file tail $lib]]} {
        set lib [clock_gate_view $lib]
      }
      read_liberty -corner $corner $lib
    }
  }
}

# The kit's ICG views give the falling clock arc a second version under the
# condition "(ENA) + (!ENA * SE)". Where a constant makes that condition
# true (an enable tied high, or test_mode in shift), OpenSTA passes no clock
# edge through the gate, and its registers are left unclocked. Sign-off
# reads that arc without its condition, so the flow reads a copy of each
# sequential library with only that condition removed, written into the
# build folder.
proc clock_gate_view {lib} {
  global build

  file mkdir $build/liberty
  set view $build/liberty/[file tail [regsub {\.gz$} $lib {}]]
  set input [open $lib]
  if {[string match *.gz $lib]} {
    zlib push gunzip $input
  }
  set text [read $input]
  close $input

  set lines    [split $text "\n"]
  set previous ""
  set removed  0
  set result   {}
  foreach line $lines {
    if {[regexp {timing_type\s*:\s*combinational} $previous] && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      set line ""
      incr removed
    }
    lappend result $line
    set previous $line
  }
  if {[regexp {cell\s*\(\s*"?ICG} $text] && $removed == 0} {
    utl::error FLW 4 "[file tail $lib]: no conditional clock arc found in its ICG cells"
  }

  # sessions run side by side, so each writes its own file and renames it
  set temporary $view.[pid]
  set output [open $temporary w]
  puts -nonewline $output [join $result "\n"]
  close $output
  file rename -force $temporary $view
  return $view
}

# A constraint that matches nothing only warns in OpenSTA, so every warning
# while the file is read stops the run.
proc read_constraints {sdc} {
  tee -variable messages -file /dev/null [list read_sdc $sdc]
  foreach line [split $messages "\n"] {
    if {[regexp {\[WARNING ([A-Z]+-[0-9]+)\]} $line]} {
      utl::error FLW 3 "$sdc: $line"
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
