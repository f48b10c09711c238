# ============================================================================
# flop_models.tcl : simulation models of flops and clock gates
# ============================================================================
# usage: tclsh scripts/checks/flop_models.tcl OUTPUT CELLS LIBERTY...
# CELLS is a file with one cell name a line. Flops are written from the
# ff group of their Liberty cell, clock gates from the template below.
# Flops update by nonblocking assignment, so that in a zero-delay
# simulation a flop deeper in the clock tree still samples the old value.

lassign $argv output cell_list
set libraries [lrange $argv 2 end]

proc fail {message} {
  puts stderr "flop_models: $message"
  exit 1
}

# Liberty operators to Verilog, with the flop's state names
proc expression {text state} {
  lassign $state true false
  set text [string map {! ~ * & + |} $text]
  regsub -all "\\m$false\\M" $text "(~$true)" text
  return $text
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
set channel [open $cell_list]
set wanted [lsort -unique [split [string trim [read $channel]]]]
close $channel

# Cells and pins are found by their indentation in the kit's files.
set bodies [dict create]
foreach library $libraries {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set positions [lmap match [regexp -all -indices -inline {\n  cell \(} $text] {lindex $match 0}]
  lappend positions [string length $text]
  for {set i 0} {$i < [llength $positions] - 1} {incr i} {
    set body [string range $text [lindex $positions $i] [expr {[lindex $positions $i+1] - 1}]]
    regexp {cell \(([A-Za-z0-9_]+)\)} $body -> name
    if {$name in $wanted} {
      dict set bodies $name $body
    }
  }
}

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------
set channel [open $output w]
puts $channel "`timescale 1ns/10ps\n"

foreach name $wanted {
  if {![dict exists $bodies $name]} {
    fail "$name is in no sequential library"
  }
  set body [dict get $bodies $name]

  # pins in the order of the cell
  set inputs {}
  set outputs {}
  set functions [dict create]
  foreach match [regexp -all -indices -inline {\n    pin \(} $body] {
    set pin_text [string range $body [lindex $match 0] end]
    regexp {pin \(([A-Za-z0-9_]+)\)} $pin_text -> pin
    regexp {direction : ([a-z]+);} $pin_text -> direction
    if {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
      set next [string first "\n    pin (" $pin_text 1]
      if {$next < 0} {
        set next end
      }
      if {[regexp {\sfunction : "([^"]+)"} [string range $pin_text 0 $next] -> function]} {
        dict set functions $pin $function
      }
    }
  }
  set ports [concat $outputs $inputs]

  puts $channel "module $name ([join $ports {, }]);"
  puts $channel "  output [join $outputs {, }];"
  puts $channel "  input  [join $inputs {, }];"

  # The statetable of an integrated gate is not read. Every gate in the
  # kit is a latch open while CLK is low, on ENA or SE, ANDed with CLK.
  if {[regexp {clock_gating_integrated_cell : latch_posedge_precontrol;} $body]} {
    if {[lsort $inputs] ne {CLK ENA SE} || $outputs ne {GCLK}} {
      fail "$name has pins $ports, expected GCLK, ENA, SE and CLK"
    }
    puts $channel "  reg open;\n"
    puts $channel "  always_latch"
    puts $channel "    if (!CLK)"
    puts $channel "      open = ENA | SE;\n"
    puts $channel "  assign GCLK = CLK & open;"
    puts $channel "endmodule\n"
    continue
  }

  if {![regexp {\n    ff \(([A-Za-z0-9_]+),([A-Za-z0-9_]+)\) \{([^\}]*)\}} $body -> true false group]} {
    fail "$name has no ff group and is no clock gate"
  }
  set state [list $true $false]
  foreach attribute {clocked_on next_state clear preset clear_preset_var1} {
    set $attribute ""
    regexp "$attribute : \"?(\[^\";\]+)\"?;" $group -> $attribute
  }
  if {$clocked_on eq "" || $next_state eq ""} {
    fail "$name has an incomplete ff group"
  }

  puts $channel "  reg $true;\n"
  puts $channel "  wire clocked = [expression $clocked_on $state];"
  set events "posedge clocked"
  if {$clear ne ""} {
    puts $channel "  wire clear   = [expression $clear $state];"
    append events " or posedge clear"
  }
  if {$preset ne ""} {
    puts $channel "  wire preset  = [expression $preset $state];"
    append events " or posedge preset"
  }

  puts $channel "\n  always @($events)"
  if {$clear ne "" && $preset ne ""} {
    puts $channel "    if (clear && preset)"
    puts $channel "      $true <= 1'b[expr {$clear_preset_var1 eq "H"}];"
    puts $channel "    else if (clear)"
  } elseif {$clear ne ""} {
    puts $channel "    if (clear)"
  }
  if {$clear ne ""} {
    puts $channel "      $true <= 1'b0;"
  }
  if {$preset ne ""} {
    puts $channel "    [expr {$clear ne "" ? "else if" : "if"}] (preset)"
    puts $channel "      $true <= 1'b1;"
  }
  if {$clear ne "" || $preset ne ""} {
    puts $channel "    else"
    puts $channel "      $true <= [expression $next_state $state];"
  } else {
    puts $channel "    $true <= [expression $next_state $state];"
  }

  puts $channel ""
  foreach pin $outputs {
    if {![dict exists $functions $pin]} {
      fail "$name has no function on $pin"
    }
    puts $channel "  assign $pin = [expression [dict get $functions $pin] $state];"
  }
  puts $channel "endmodule\n"
}

close $channel
