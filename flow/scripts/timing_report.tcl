# ============================================================================
# timing_report.tcl : setup and hold at one corner and mode
# ============================================================================
# usage: CORNER=SS|TT|FF MODE=func|shift STAGE=6_final [SPEF=FILE]
#        openroad -no_init -no_splash -exit flow/scripts/timing_report.tcl
# SPEF defaults to the stage's own. The figures go to
# reports/STAGE_timing_MODE_CORNER.tsv and the worst paths to .rpt.

source flow/ldm/setup.tcl
source flow/lib/load.tcl

foreach name {CORNER MODE STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 70 "$name is not set"
  }
}
set stage $::env(STAGE)
set mode  $::env(MODE)
set label $::env(CORNER)

set corner ""
foreach {name suffix} $corners {
  if {$suffix eq $label} {
    set corner $name
  }
}
if {$corner eq ""} {
  utl::error FLW 71 "CORNER is $label, use one of [dict values $corners]"
}

set database $build/$stage.odb
set spef     $build/$stage.spef
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
}
set sdc sdc/ldm_$mode.sdc
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    utl::error FLW 72 "$file does not exist"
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
read_constraints $sdc

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
file mkdir $reports
set name    ${stage}_timing_${mode}_$label
set table   [open $reports/$name.tsv w]
set paths   $reports/$name.rpt
set summary {}

puts $table [join {stage corner mode check wns_ps tns_ns failing startpoint endpoint} "\t"]
file delete $paths

foreach {side check} {max setup min hold} {
  # the search that follows frees the path, so its ends are read first
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$worst eq ""} {
    utl::error FLW 73 "$stage $label $mode: no $check path is timed"
  }
  set end_pin    [get_property $worst endpoint]
  set startpoint [get_full_name [get_property $worst startpoint]]
  set endpoint   [get_full_name $end_pin]
  set wns        [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set tns        [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  set failing    [sta::endpoint_violation_count $side]

  puts $table [join [list $stage $label $mode $check [format %.2f $wns] [format %.4f $tns] $failing $startpoint $endpoint] "\t"]
  lappend summary [format "timing_report: %s %s %s %-5s WNS %8.2f ps  TNS %8.4f ns  %5d failing  %s to %s" \
    $stage $label $mode $check $wns $tns $failing $startpoint $endpoint]

  tee -append -file $paths [list report_checks -path_delay $side -to $end_pin \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
}
close $table

# ---------------------------------------------------------------------------
# Slews
# ---------------------------------------------------------------------------
# Pins over their Liberty limit, and the slowest edge at the registers'
# clock pins with the count over the specification's 60 ps (judged at TT).
set clock_slew_limit 60.0
set slew_violations [sta::max_slew_violation_count]
set clock_worst 0.0
set clock_over  0
set clock_pin   ""
foreach pin [all_registers -clock_pins -edge_triggered] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    utl::error FLW 74 "$stage $label $mode: no slew at [get_full_name $pin]"
  }
  if {$slew > $clock_slew_limit} {
    incr clock_over
  }
  if {$slew > $clock_worst} {
    set clock_worst $slew
    set clock_pin [get_full_name $pin]
  }
}
set slews [open $reports/${stage}_slew_${mode}_$label.tsv w]
puts $slews [join {stage corner mode signal_pins_over_limit clock_pin_slew_ps clock_pins_over_60ps worst_clock_pin} "\t"]
puts $slews [join [list $stage $label $mode $slew_violations [format %.1f $clock_worst] $clock_over $clock_pin] "\t"]
close $slews
lappend summary [format "timing_report: %s %s %s slew  %d pins over their limit; clock pins worst %.1f ps, %d over %.0f ps (%s)" \
  $stage $label $mode $slew_violations $clock_worst $clock_over $clock_slew_limit $clock_pin]
if {$slew_violations > 0} {
  tee -append -file $paths {report_check_types -max_slew -violators}
}

puts ""
puts [join $summary "\n"]
