set block [ord::get_db_block]
set db [ord::get_db]
set chains 16

proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Returns the net that feeds a port's loads, past a port buffer if there is one.
proc input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# flops by position
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 931 "only $count scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]

# chains in the order of their pins
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend order [list $chain [port_x "scan_in\[$chain\]"]]
}
set order [lsort -integer -index 1 $order]

# The core is cut into one strip a chain, west to east in the order of the chains' pins on the north edge.
# Each chain runs south through the west half of its strip and back north through the east half.
set lengths {}
for {set strip 0} {$strip < $chains} {incr strip} {
  set chain [lindex $order $strip 0]
  set members [lrange $flops [expr {$strip * $count / $chains}] [expr {($strip + 1) * $count / $chains - 1}]]
  set half [expr {[llength $members] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set north [lsort -integer -increasing -index 2 [lrange $members $half end]]
  set path [concat $south $north]

  # stitch
  set net [input_net "scan_in\[$chain\]"]
  foreach member $path {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }

  # The output port was tied low until now. Its port buffer, or a new one, takes the chain's last output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
  } else {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    set old ""
    set driver [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$driver findITerm Y] connect $port_net
    set last [lindex $path end 0]
    $driver setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $driver setPlacementStatus PLACED
    set input [$driver findITerm A]
  }
  $input connect $net
  if {$old ne "" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
  lappend lengths [llength $path]
}
global_connect
puts "scan stitch: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
