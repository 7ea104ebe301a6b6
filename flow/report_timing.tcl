foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# every failing endpoint, for scripts/slack_groups.py
if {[info exists ::env(LAYOUT_ENDPOINTS)]} {
  report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -format end -slack_max 0 > $::env(LAYOUT_ENDPOINTS)
}
