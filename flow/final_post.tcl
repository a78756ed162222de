# A single read of the SPEF times only one corner exactly, so each corner reads it again.
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# timing per corner
set report $::env(REPORTS_DIR)/6_final_corners.rpt
file delete $report
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    report_checks -scenes $corner -path_delay $delay -group_path_count 1 -format end >> $report
  }
}
