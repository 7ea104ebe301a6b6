# Mode shift is timed beside func, with a scene for each corner, so that one repair sees both modes.
proc read_modes {func_sdc} {
  # port budgets from the built tree
  set ::clock_tree_built 1

  # The first read_sdc -mode takes over the session's default mode and drops its constraints, so func is read
  # again under its own name.
  read_sdc -mode func $func_sdc
  set_propagated_clock [all_clocks]

  # Shift is read without the ports' driving cells, as the hand-off timing models see the pins. The repair then
  # pads scan_en until it meets hold at a zero input delay with an ideal driver, and the buffer that drives the
  # ports in sign-off only delays those paths further.
  set source [open $::env(SHIFT_SDC_FILE)]
  set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\M}]
  close $source
  set boundary_sdc [file join $::env(OBJECTS_DIR) shift_boundary.sdc]
  set target [open $boundary_sdc w]
  puts $target [join $lines "\n"]
  close $target

  # shift scenes
  set_mode shift
  foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  read_sdc -mode shift $boundary_sdc
  set_propagated_clock [all_clocks]
  set_mode func
}
