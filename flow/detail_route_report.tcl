# routed design, before fill
source [file join [file dirname [info script]] timing_summary.tcl]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.log]
puts "detailed route: $antennas antenna violations"
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "detailed route: $violations router violations"
