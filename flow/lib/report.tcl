# ============================================================================
# report.tcl : stage reports
# ============================================================================

# Slack at the slow corner, the worst paths and the area, in reports/STAGE_*.
proc report_stage {stage} {
  global reports

  set file $reports/${stage}_timing.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file

  # report_cell_usage takes no redirection
  tee -quiet -variable area report_design_area
  tee -quiet -variable usage report_cell_usage
  set handle [open $reports/${stage}_area.rpt w]
  puts $handle $area
  puts $handle $usage
  close $handle

  report_worst_slack -max
  report_tns
  puts $area
}
