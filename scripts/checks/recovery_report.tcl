# ============================================================================
# recovery_report.tcl : Vt mix, leakage and path-group slack
# ============================================================================
# usage: CORNER=TT|SS STAGE=5_4_recover SPEF=FILE
#        openroad -no_init -no_splash -exit scripts/checks/recovery_report.tcl
# Writes reports/STAGE_recovery_CORNER.tsv. The Vt mix follows the rules
# of vt_mix.tcl. Path groups are timed at SS only, in the functional mode.

source flow/ldm/setup.tcl
source flow/lib/load.tcl

proc fail {message} {
  puts "recovery_report: FAIL: $message"
  exit 1
}

foreach name {CORNER STAGE SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stage $::env(STAGE)
set label $::env(CORNER)
set spef  $::env(SPEF)

set corner ""
foreach {name suffix} $corners {
  if {$suffix eq $label} {
    set corner $name
  }
}
if {$corner eq ""} {
  fail "CORNER is $label, use one of [dict values $corners]"
}

set database $build/$stage.odb
foreach file [list $database $spef] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------
set_thread_count $threads
read_timing_libraries $corner
read_db $database

# Port budgets count from the register nearest the mean clock arrival,
# found while the constraints are read, so the parasitics come first.
read_spef $spef
set ::clock_tree_built 1
read_constraints sdc/ldm_func.sdc

file mkdir $reports
set table [open $reports/${stage}_recovery_$label.tsv w]

# ---------------------------------------------------------------------------
# Vt mix
# ---------------------------------------------------------------------------
# Fill, decap, well taps and macros are left out, as in vt_mix.tcl.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set count [dict create L 0 R 0 SL 0]
set area  [dict create L 0.0 R 0.0 SL 0.0]
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
if {[tcl::mathop::+ {*}[dict values $count]] == 0} {
  fail "no standard cells in $database"
}

foreach flavour {L R SL} {
  puts $table [join [list cells $flavour [dict get $count $flavour]] "\t"]
  puts $table [join [list area $flavour [format %.3f [dict get $area $flavour]]] "\t"]
}

# ---------------------------------------------------------------------------
# Leakage
# ---------------------------------------------------------------------------
# Leakage does not depend on activity, so the default activity serves.
tee -quiet -variable report {report_power -digits 6}
foreach group {Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]
      || ![string is double -strict $leakage]} {
    puts $report
    fail "no $group row in the power report"
  }
  set leak($group) $leakage
}
set cell_leakage [expr {$leak(Total) - $leak(Macro) - $leak(Pad)}]
if {$cell_leakage <= 0.0} {
  fail "no standard-cell leakage in the power report"
}
puts $table [join [list leakage cells [format %.6e $cell_leakage]] "\t"]
puts $table [join [list leakage macros [format %.6e $leak(Macro)]] "\t"]

# ---------------------------------------------------------------------------
# Path groups
# ---------------------------------------------------------------------------
# Worst setup slack of the paths captured by a group's registers, or of
# the paths into and out of the work buffers.
proc worst_path {group args} {
  global table
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    fail "no timed path in the $group group"
  }
  set slack [expr {[get_property $path slack] * [sta::time_ui_sta 1.0] * 1e12}]
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint   [get_full_name [get_property $path endpoint]]
  return [list $slack $startpoint $endpoint]
}

proc registers {pattern {excluded {}}} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp $pattern $name] && ($excluded eq "" || ![regexp $excluded $name])} {
      lappend found $cell
    }
  }
  return $found
}

if {$label eq "SS"} {
  # The butterfly's twiddle multiply is counted with the twiddle generators.
  set multiply {\.u_butterfly\.(g_twiddle\[\d+\]\.|twiddled\[)}
  set groups(butterfly) [registers {^u_idft\.g_core\[\d+\]\.u_butterfly\.} $multiply]
  set groups(twiddle)   [registers "^u_idft\\.u_twiddle_(upper|lower)\\.|$multiply"]

  set results {}
  foreach group {butterfly twiddle} {
    if {![llength $groups($group)]} {
      fail "no registers in the $group group"
    }
    dict set results $group [worst_path $group -to $groups($group)]
  }

  set buffers [get_cells -quiet -filter "ref_name == fakeram7_256x256" *]
  if {![llength $buffers]} {
    fail "no fakeram7_256x256 work buffers in $database"
  }
  set buffer_inputs [get_pins -of_objects $buffers -filter "direction == input && name != clk"]
  set all_inputs    [get_pins -of_objects $buffers -filter "direction == input"]
  if {![llength $buffer_inputs] || [llength $buffer_inputs] != [llength $all_inputs] - [llength $buffers]} {
    fail "the work buffers' clock pins are not told apart from their [llength $all_inputs] inputs"
  }
  set into [worst_path "work-buffer input" -to $buffer_inputs]
  set out  [worst_path "work-buffer output" -from $buffers]
  dict set results buffer [expr {[lindex $into 0] < [lindex $out 0] ? $into : $out}]

  dict for {group result} $results {
    lassign $result slack startpoint endpoint
    puts $table [join [list group $group [format %.2f $slack] $startpoint $endpoint] "\t"]
    puts [format "recovery_report: %-9s %8.2f ps  %s to %s" $group $slack $startpoint $endpoint]
  }
}

close $table
puts [format "recovery_report: %s %s cells LVT %d RVT %d SLVT %d, standard-cell leakage %.4f mW" \
  $stage $label [dict get $count L] [dict get $count R] [dict get $count SL] [expr {$cell_leakage * 1e3}]]
