# Repair settings of laypnr for the ECO, sourced by flow/eco.tcl ahead of its repairs. The frozen flow keeps its
# settings in its database, but the ECO starts from the frozen DEF, which carries none of them: the price of speed
# and the port buffers are set again as tools/post_cts.tcl sets them. keep_logic and -skip_remap hold the repair to
# sizes and buffers. The first setup repair of a round, with the frozen cells unlocked, moves no cell; the others
# may move cells along late paths, which are then only the ECO's own, since the frozen cells are locked.
set_opt_config -area_per_period 20
set_opt_config -keep_port_buffers 1
set_opt_config -keep_logic 1
lappend repair_options -skip_remap -skip_placing_again
lappend unlocked_options -skip_cell_moves
