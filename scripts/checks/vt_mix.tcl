# ============================================================================
# vt_mix.tcl : standard-cell counts by threshold voltage
# ============================================================================
# usage: openroad -no_init -no_splash -exit -db DATABASE scripts/checks/vt_mix.tcl
# Counted are the logic, flop, clock-gate, buffer and tie cells. Fill, decap
# (LEF class CORE SPACER), well taps (CORE WELLTAP) and macros are left out.

set slvt_max 35.0
set rvt_min  30.0

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt_mix: FAIL: no database loaded, give it with -db"
  exit 1
}

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------
set flavours {L LVT R RVT SL SLVT}
set count [dict create L 0 R 0 SL 0]
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr count $flavour
  } else {
    lappend unknown [$master getName]
  }
}

set total 0
foreach flavour {L R SL} {
  incr total [dict get $count $flavour]
}
incr total [llength $unknown]

if {$total == 0} {
  puts "vt_mix: FAIL: no standard cells in [$block getName]"
  exit 1
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts [format "%-6s %8s %8s" flavour cells share]
foreach flavour {L R SL} {
  set cells [dict get $count $flavour]
  set share($flavour) [expr {100.0 * $cells / $total}]
  puts [format "%-6s %8d %7.1f%%" [dict get $flavours $flavour] $cells $share($flavour)]
}
puts [format "%-6s %8d" total $total]

set faults {}
if {[llength $unknown]} {
  lappend faults "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
if {$share(SL) > $slvt_max} {
  lappend faults [format "SLVT share %.1f%% is above %.0f%%" $share(SL) $slvt_max]
}
if {$share(R) < $rvt_min} {
  lappend faults [format "RVT share %.1f%% is below %.0f%%" $share(R) $rvt_min]
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "vt_mix: FAIL: $fault"
  }
  exit 1
}
puts "vt_mix: pass"
