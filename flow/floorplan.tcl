# The flow's floorplan step resizes cells before any later step bars the don't-use list, so the list is barred
# here. Given after the constraints, the bar is also kept in the database for the steps after detailed routing.
set_dont_use $::env(DONT_USE_CELLS)

# The outline has been fixed in flow/config.mk since the RTL freeze. The size that the netlist would give is still
# worked out and printed beside it. Utilization counts the standard cells as they will be after layout (scan, port
# buffers, hold, clock tree, taps and repair) and the macros.
set utilization 0.54
set aspect 2.0
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
  if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# netlist area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr macro_inputs
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}

# allowances for what layout adds
# Each is derived from a count of the netlist. The repair share follows the placer's advice of 4 to 5% over
# the netlist's area, and two hold buffers an input cover the macros' 50 ps hold behind the clock advance.
set port_buffer [master_area [$db findMaster BUFx4_ASAP7_75t_L]]
set hold_buffer [master_area [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]]
set clock_buffer [master_area [$db findMaster BUFx12f_ASAP7_75t_L]]
set tap [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set ports [llength [$block getBTerms]]
set port_area [expr {$ports * $port_buffer}]
set hold_area [expr {2 * $macro_inputs * $hold_buffer}]
set clock_area [expr {ceil($flops / 20.0) * $clock_buffer}]
set repair_area [expr {0.05 * ($cell_area + $scan_area)}]
set layout_area [expr {$cell_area + $scan_area + $port_area + $hold_area + $clock_area + $repair_area}]

# core size
# Taps follow from the rows: two end caps a row and one tap each 25 um in a checkerboard.
set core_height [expr {sqrt(($layout_area + $macro_area) / $utilization / $aspect)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {int(ceil($core_height / $row_height))}]
  set core_width [expr {$aspect * $rows * $row_height}]
  set tap_area [expr {$rows * (2 + $core_width / 50.0) * $tap}]
  set core_height [expr {sqrt(($layout_area + $tap_area + $macro_area) / $utilization / $aspect)}]
}
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($aspect * $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# die with a margin of eight rows and forty sites
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set netlist_die [format "0 0 %.3f %.3f" $die_width $die_height]
set netlist_core [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
if {![info exists ::env(DIE_AREA)] || ![info exists ::env(CORE_AREA)]} {
  set ::env(DIE_AREA) $netlist_die
  set ::env(CORE_AREA) $netlist_core
}

set total [expr {$layout_area + $tap_area + $macro_area}]
puts "outline: netlist cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, $flops flops"
puts "outline: scan [format %.1f $scan_area], ports [format %.1f $port_area] ($ports), hold [format %.1f $hold_area] ($macro_inputs macro inputs), clock [format %.1f $clock_area], repair [format %.1f $repair_area], taps [format %.1f $tap_area] um2"
puts "outline: the netlist gives core [format %.3f $core_width] x [format %.3f $core_height] um ($rows rows), die $netlist_die"
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA), planned utilization [format %.1f [expr {100 * $total / $core_area}]]%"
