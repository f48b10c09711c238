# ============================================================================
# report.tcl : stage reports
# ============================================================================

# Slack at the slow corner, the worst paths and the area, in reports/STAGE_*.
proc report_stage {stage} {
  global reports

  set file $reports/${stage}_timing.rpt
  report_worst_slack -max -corner slow > $file
  report_tns -corner slow >> $file
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file

  report_design_area > $reports/${stage}_area.rpt
  report_cell_usage >> $reports/${stage}_area.rpt

  puts "$stage: worst slack [format %.1f [sta::worst_slack -max]] ps, total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
  puts [report_design_area]
}
