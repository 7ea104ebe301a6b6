# Timing closure on the routed database, ahead of the route stage's own report. The router's repair works on
# extracted parasitics: it resizes and buffers the cells of late paths, reroutes the nets it changed, extracts
# again and takes back a round that loses. It aims at 15 ps of setup and 5 ps of hold beyond the constraints of
# both modes, so that fill and the sign-off extraction do not take the last picoseconds. Hold repair pads only the
# ends below that margin: by default it also pads those that meet it narrowly, and one end at 1.2 ps then took 824
# buffers and left every end at 10 ps (runs/utilization.rst). The don't-use list of the late stages is set again
# first, since the database does not carry it. Without it an earlier repair made 2,813 hold buffers of HB1xp67 and
# HB2xp67 in any flavor, before the late stages freed the LVT ones alone.
source [file join [file dirname [info script]] .. flow timing_summary.tcl]
source [file join [file dirname [info script]] .. flow modes.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
set_dont_use $::env(DONT_USE_CELLS)
read_modes $::env(RESULTS_DIR)/5_1_grt.sdc
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
timing_summary "before eco"
repair_routed_timing -setup_margin 15 -hold_margin 5 -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::env(RCX_RULES)]
timing_summary "after eco"
source [file join [file dirname [info script]] .. flow detail_route_report.tcl]
