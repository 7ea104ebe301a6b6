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
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
