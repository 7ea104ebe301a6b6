# Repair settings of laypnr for the ECO, sourced by flow/eco.tcl ahead of its repairs. The frozen flow keeps its
# settings in its database, but the ECO starts from the frozen DEF, which carries none of them: the price of speed,
# the port buffers and the effort are set again as tools/post_cts.tcl sets them. keep_logic and -skip_remap hold the
# repair to sizes and buffers. The first setup repair of a round, with the frozen cells unlocked, moves no cell; the
# others may move cells along late paths, which are then only the ECO's own, since the frozen cells are locked.
set_opt_config -area_per_period 20
set_opt_config -keep_port_buffers 1
set_opt_config -keep_logic 1
set_opt_config -effort high
lappend repair_options -skip_remap -skip_placing_again
lappend unlocked_options -skip_cell_moves

# Last misses, on the routed layout after the last round. laypnr's routed repair sizes the cells of late paths and
# swaps their like pins on the extracted wires, routes and extracts again, and takes back a round that loses or
# leaves router violations, so that the route moves no end by the few picoseconds that a round of flow/eco.tcl
# moves them. -all_gains keeps rounds of small gains and shortens late nets that go round; -more_rounds gives the
# rounds that close a narrow miss. keep_logic is lifted for this call alone, since it also holds pins in place;
# -skip_remap still rebuilds no logic, and no gate is cloned and no buffer removed. The margin of 12 ps covers what
# sign-off reads below the ECO's own timing: 7.8 ps at the enable of u_ingress.u_p1_gate in run 90, where the ECO
# stopped at +7.5 ps and sign-off read -0.3 ps.
proc eco_routed_repair {rules routing_options} {
  set options {-skip_gate_cloning -skip_buffer_removal -skip_remap -skip_placing_again}
  set_opt_config -keep_logic 0
  repair_routed_timing -setup_margin 12 -hold_margin 0 -all_gains -more_rounds -repair_args $options \
    -hold_args [list -hold_missed_only {*}$options] -extract_args [list -ext_model_file $rules] -route_args $routing_options
  set_opt_config -keep_logic 1
}
