# Setup slack of the select loop on a final layout, at each corner, in mode func. The loop picks the oldest ready
# entry, reads the winner's next pointer, decodes it and sets the successor's ready bit; it starts and ends at
# registers of u_station and u_select. The worst setup path from any of those registers to any other of them bounds
# the loop's slack from below. The script prints that path at SS and the worst slack at each corner. It is a report:
# the architecture asks at least 60 ps at SS, and the figure is read against that in runs/.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LOOP_ODB)
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LOOP_SPEF)

set registers [get_cells -quiet -filter "is_sequential" {u_select.* u_station.*}]
if {[llength $registers] == 0} {
  puts "select_loop: FAIL (no register of u_select or u_station)"
  exit 1
}
report_checks -path_delay max -corner slow -from $registers -to $registers -format full -digits 1
foreach corner $corners {
  set path [lindex [find_timing_paths -path_delay max -corner $corner -from $registers -to $registers] 0]
  if {$path eq ""} {
    puts "select_loop: FAIL (no path between the loop's registers at $corner)"
    exit 1
  }
  puts [format "select_loop: %s worst setup slack %.1f ps, %s to %s, over %d registers" $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [llength $registers]]
}

# The pick itself: from the status flops and the age matrix, which decide eligibility and age, to the status flops
# that the pick sets. Paths that other units add between station registers (the link register into the fast
# path's outcomes, the resume candidate) can lie below this figure and bound the line above instead.
set ages [get_cells -quiet -filter "is_sequential" {u_select.g_row*.older* u_station.state*}]
set states [get_cells -quiet -filter "is_sequential" {u_station.state*}]
if {[llength $ages] == 0 || [llength $states] == 0} {
  puts "select_loop: FAIL (no age matrix or status register)"
  exit 1
}
foreach corner $corners {
  set path [lindex [find_timing_paths -path_delay max -corner $corner -from $ages -to $states] 0]
  if {$path eq ""} {
    puts "select_loop: FAIL (no path from the age matrix to the status flops at $corner)"
    exit 1
  }
  puts [format "select_loop: %s pick setup slack %.1f ps, %s to %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

