# Timing closure on the routed database, ahead of the route stage's own report. The router's repair works on
# extracted parasitics: it resizes and buffers the cells of late paths, reroutes the nets it changed, extracts
# again and takes back a round that loses. It aims at 15 ps of setup and 10 ps of hold beyond the constraints, so
# that fill, the sign-off extraction and the top level's flat timing do not take the last picoseconds.
source [file join [file dirname [info script]] .. flow timing_summary.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
timing_summary "before eco"
repair_routed_timing -setup_margin 15 -hold_margin 10 -extract_args [list -ext_model_file $::env(RCX_RULES)]
timing_summary "after eco"
source [file join [file dirname [info script]] .. flow detail_route_report.tcl]
