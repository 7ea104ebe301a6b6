set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  foreach side {xMin yMin xMax yMax} {
    set ${name}_$side [expr {[$box $side] / double($dbu)}]
  }
}

proc read_pin_order {edge} {
  set file [open "$::env(PIN_ORDER_DIR)/$edge.txt"]
  set names {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $file
  return $names
}

# Spreads pins evenly over a span of an edge, in the order given.
proc place_row {names layer fixed low high axis} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
  set position $low
  foreach name $names {
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $position $fixed] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $fixed $position] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# west and east
set inset 1.0
place_row [read_pin_order west] M4 $die_xMin [expr {$core_yMax - $inset}] [expr {$core_yMin + $inset}] y
place_row [read_pin_order east] M4 $die_xMax [expr {$core_yMax - $inset}] [expr {$core_yMin + $inset}] y

# south
set third [expr {($core_xMax - $core_xMin) / 3}]
set request {}
set response {}
foreach name [read_pin_order south] {
  if {[string match south_req_* $name]} {
    lappend request $name
  } else {
    lappend response $name
  }
}
place_row $request M5 $die_yMin [expr {$core_xMin + $third + $inset}] [expr {$core_xMin + 2 * $third - $inset}] x
place_row $response M5 $die_yMin [expr {$core_xMin + 2 * $third + $inset}] [expr {$core_xMax - $inset}] x

# channels between macro pairs
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
  }
}
set edges [lsort -real -index 0 $edges]
set channels {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > 1.0} {
    lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }
}
if {[llength $channels] == 0} {
  utl::error FLW 911 "no channel between macro pairs for the north pins"
}

# north
# The clock takes M7 straight down over the abutted pair in the middle. The pins listed before it share the
# channels west of the middle, those after it the channels east of it, all on M5.
set north [read_pin_order north]
set middle [expr {($die_xMin + $die_xMax) / 2}]
place_pin -pin_name clk_core -layer M7 -location [list $middle $die_yMax] -force_to_die_boundary
set clock [lsearch -exact $north clk_core]
set west_channels {}
set east_channels {}
foreach channel $channels {
  if {$channel < $middle} {
    lappend west_channels $channel
  } else {
    lappend east_channels $channel
  }
}
set pitch 0.384
foreach names [list [lrange $north 0 [expr {$clock - 1}]] [lrange $north [expr {$clock + 1}] end]] \
  group [list $west_channels $east_channels] {
  set count [llength $names]
  for {set channel 0} {$channel < [llength $group]} {incr channel} {
    set share [lrange $names [expr {$channel * $count / [llength $group]}] [expr {($channel + 1) * $count / [llength $group] - 1}]]
    set centre [lindex $group $channel]
    set span [expr {([llength $share] - 1) * $pitch / 2}]
    place_row $share M5 $die_yMax [expr {$centre - $span}] [expr {$centre + $span}] x
  }
}
