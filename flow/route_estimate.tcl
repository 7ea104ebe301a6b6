foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
source $::env(FASTROUTE_TCL)
set report $::env(LAYOUT_ODB).congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report

# overflow in the macro row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set row 0
set total 0
if {[file exists $report]} {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      incr total
      if {$y1 * $dbu > $row_bottom} {
        incr row
      }
    }
  }
  close $file
}
puts "route estimate: $total congested regions, $row of them in the macro row"
