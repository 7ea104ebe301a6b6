# The row runs along the north edge of the core in data-flow order, as back-to-back pairs: the west macro of a
# pair in R0 with its pins facing west, the east one in MY with its pins facing east.
set order {
  u_bucket_memory u_header_memory
  u_key_memory_0 u_key_memory_1 u_key_memory_2 u_key_memory_3
  u_value_memory_0 u_value_memory_1 u_value_memory_2 u_value_memory_3
  u_value_memory_4 u_value_memory_5 u_value_memory_6 u_value_memory_7
}
set pair_channel 10.0
set end_channel 5.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# macros by wrapper
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(u_\w+)[./]u_macro$} [$inst getName] -> wrapper] || [lsearch -exact $order $wrapper] < 0} {
    utl::error FLW 901 "macro [$inst getName] is not one of the planned memories"
  }
  dict set macros $wrapper $inst
}
foreach wrapper $order {
  if {![dict exists $macros $wrapper]} {
    utl::error FLW 902 "memory $wrapper has no macro in the netlist"
  }
}

# row geometry
set master [[dict get $macros [lindex $order 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pairs [expr {[llength $order] / 2}]
set row_width [expr {[llength $order] * $macro_width + ($pairs - 1) * $pair_channel + 2 * $end_channel}]
if {$row_width > $core_right - $core_left} {
  utl::error FLW 903 "macro row of [format %.2f $row_width] um does not fit the core"
}
set row_left [expr {$core_left + floor(($core_right - $core_left - $row_width) / 2 / $site_width) * $site_width}]

# The row sits as high as it can with its M4 pins on M4 tracks.
set m4 [[ord::get_db_tech] findLayer M4]
set track_grid [$block findTrackGrid $m4]
set track_pitch [expr {([lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0]) / double($dbu)}]
set track_origin [expr {[lindex [$track_grid getGridY] 0] / double($dbu)}]
set pin_box [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set tracks [expr {floor(($core_top - $macro_height + $pin_centre - $track_origin) / $track_pitch)}]
set row_bottom [expr {$track_origin + $tracks * $track_pitch - $pin_centre}]

# place the pairs
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$row_left + $end_channel + $pair * (2 * $macro_width + $pair_channel)}]
  set x [expr {round($x / $site_width) * $site_width}]
  set west [dict get $macros [lindex $order [expr {2 * $pair}]]]
  set east [dict get $macros [lindex $order [expr {2 * $pair + 1}]]]
  place_macro -macro_name [$west getName] -location [list $x $row_bottom] -orientation R0 -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_width}] $row_bottom] -orientation MY -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# soft keep-outs over the pin channels
# The placer otherwise fills the channels with logic and the macro pins' nets overflow at their mouths.
# Soft blockages let repair and hold buffers in later.
set channel_bottom [expr {round(($row_bottom - 2.0) * $dbu)}]
set channel_top [$core yMax]
set edges [list [$core xMin]]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west [dict get $macros [lindex $order [expr {2 * $pair}]]]
  set east [dict get $macros [lindex $order [expr {2 * $pair + 1}]]]
  lappend edges [[$west getBBox] xMin] [[$east getBBox] xMax]
}
lappend edges [$core xMax]
foreach {left right} $edges {
  set blockage [odb::dbBlockage_create $block $left $channel_bottom $right $channel_top]
  $blockage setSoft
}
puts "macro row: [llength $order] macros, [format %.3f $row_width] um from x [format %.3f $row_left], bottom [format %.3f $row_bottom]"
