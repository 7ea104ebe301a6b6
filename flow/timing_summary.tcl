# Prints the worst setup and hold slack of each scene and the design's TNS, each line starting with the label.
proc timing_summary {label} {
  foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    set worst {}
    foreach side {-max_delay -min_delay} {
      with_output_to_variable text {report_check_types -scenes $scene $side -digits 1}
      if {[regexp {clk_core\s+([-\d.]+)} $text -> slack]} {
        lappend worst $slack
      } else {
        lappend worst none
      }
    }
    puts "$label: $scene setup WNS [lindex $worst 0] ps, hold WNS [lindex $worst 1] ps"
  }
  with_output_to_variable setup {report_tns -max -digits 1}
  with_output_to_variable hold {report_tns -min -digits 1}
  puts "$label: [string trim $setup] ps, hold [string trim $hold] ps"
}
