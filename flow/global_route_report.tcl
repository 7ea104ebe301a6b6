# timing on the global routes
source [file join [file dirname [info script]] timing_summary.tcl]
estimate_parasitics -global_routing
timing_summary "global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
