# final timing, with the extracted SPEF read for every corner
# The flow reads it once, which leaves the other corners on estimates.
source [file join [file dirname [info script]] timing_summary.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
timing_summary "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
