# ============================================================================
# sram_hold_derate.tcl : SRAM hold checks carry the 10% derate
# ============================================================================
# usage: SDC=FILE openroad -no_init -no_splash -exit -db DATABASE scripts/checks/sram_hold_derate.tcl
# At FF, the hold check of one input pin of each SRAM type is read with the
# given constraints and again with every derate removed. The first must be
# 1.10 times the second.

source flow/ldm/setup.tcl
source flow/lib/load.tcl

if {![info exists ::env(SDC)] || ![file exists $::env(SDC)]} {
  puts "sram_hold_derate: FAIL: SDC is not given or does not exist"
  exit 1
}
read_timing_libraries [list fast]
read_constraints $::env(SDC)

# library hold time of the worst hold path to a pin, from the full report
proc hold_check {pin} {
  tee -quiet -variable text [list report_checks -path_delay min -to $pin -format full]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> value]} {
      return $value
    }
  }
  puts "sram_hold_derate: FAIL: no library hold time in the report to $pin"
  exit 1
}

# one data input of each SRAM type
set pins {}
foreach master {fakeram7_2048x39 fakeram7_256x256} {
  set found ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set found [get_pins [$inst getName]/addr_in[0]]
      break
    }
  }
  if {$found eq ""} {
    puts "sram_hold_derate: FAIL: no $master instance"
    exit 1
  }
  lappend pins $found
}

set derated {}
foreach pin $pins {
  lappend derated [hold_check $pin]
}
unset_timing_derate

set failed 0
foreach pin $pins value $derated {
  set plain [hold_check $pin]
  set ratio [expr {$value / $plain}]
  set verdict [expr {abs($ratio - 1.10) < 0.005 ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  puts [format "sram_hold_derate: %-40s hold check %.2f, without derates %.2f, ratio %.3f: %s" \
          [get_full_name $pin] $value $plain $ratio $verdict]
}

if {$failed} {
  puts "sram_hold_derate: FAIL"
  exit 1
}
puts "sram_hold_derate: PASS"
