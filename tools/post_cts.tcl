# A near miss at SS is worth more area than the router's default price of speed gives, so repair after the tree
# and at global route may spend up to 20% of area for 1% of period. The setting is kept in the database.
set_opt_config -area_per_period 20
source [file join [file dirname [info script]] .. flow post_cts.tcl]
