# A near miss at SS is worth more area than the router's default price of speed gives, so repair after the tree
# and at global route may spend up to 20% of area for 1% of period. The setting is kept in the database.
set_opt_config -area_per_period 20

# Repair after the tree rebuilt the tag decode so that a NOR2 read south_rsp_data[4] and [5] straight from the
# pins, which leaves those ports without a buffer of their own. The ports keep their buffers from here on.
set_opt_config -keep_port_buffers 1
# Setup repair after the tree and at global route gives back the slack beyond its target for area, and runs the
# rounds of high effort. With both, the frozen layout of run 84 ended at 12,814 um2 and +25.2 ps, where the default
# gave 12,841 um2 and +15.5 ps (run 79).
set_opt_config -spend_slack 1
set_opt_config -effort high
# Hold repair here fixes only the ends below its margin. By default laypnr also pads ends that meet the margin
# narrowly, which took 3,513 hold buffers in this stage where 2,886 met the same margin (runs/utilization.rst).
set ::hold_repair_options {-hold_missed_only}

source [file join [file dirname [info script]] .. flow post_cts.tcl]
