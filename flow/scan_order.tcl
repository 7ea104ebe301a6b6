set block [ord::get_db_block]
set chains 16

proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_port_net {net} {
  expr {[llength [$net getBTerms]] > 0}
}

# chain ends
# A chain starts at its scan input's port buffer and ends at its scan output's port buffer.
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend heads $net
  set tail ""
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tail [$iterm getInst]
    }
  }
  if {$tail eq "" || ![string match BUF* [[$tail getMaster] getName]]} {
    utl::error FLW 970 "scan_out\[$chain\] has no port buffer"
  }
  lappend tails $tail
}

# unstitch
set flops {}
set released {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SI]
    lappend released [$iterm getNet]
    $iterm disconnect
    lappend flops [list $inst {*}[centre $inst] [[$inst findITerm CLK] getNet]]
  }
}
foreach tail $tails {
  set iterm [$tail findITerm A]
  lappend released [$iterm getNet]
  $iterm disconnect
}

# Buffers that placement put on the old links and that now drive nothing are removed, back to the register or
# port that fed them.
set removed 0
set released [lsort -unique $released]
while {[llength $released] > 0} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [is_port_net $net] || [llength [$net getITerms]] != 1} {
    continue
  }
  set output [lindex [$net getITerms] 0]
  set driver [$output getInst]
  if {![$output isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL" || [is_port_net $input]} {
    continue
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend released $input
  incr removed
}

# chains in the order of their pins
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend order [list $chain [port_x "scan_in\[$chain\]"]]
}
set order [lsort -integer -index 1 $order]

# Each chain keeps the strip of the stitch after placement and runs south through its west half and north through
# its east half. Within a half, it now takes the registers of one clock leaf net together, the leaf clocked latest
# at FF first. A link inside a leaf needs no hold buffer, and a link to a leaf clocked earlier needs none either,
# where the geometric order put a hold buffer on 3,744 of its 6,617 links between leaves (run 32).
set count [llength $flops]
set flops [lsort -integer -index 1 $flops]
set crossings 0
set lengths {}
for {set strip 0} {$strip < $chains} {incr strip} {
  set chain [lindex $order $strip 0]
  set members [lrange $flops [expr {$strip * $count / $chains}] [expr {($strip + 1) * $count / $chains - 1}]]
  set half [expr {[llength $members] / 2}]
  set path {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {-decreasing -increasing} {
    set leaves [dict create]
    foreach member $part {
      dict lappend leaves [[lindex $member 3] getName] $member
    }
    set ranked {}
    dict for {leaf registers} $leaves {
      set arrival [mean_rising_arrival [list [get_pins "[[lindex $registers 0 0] getName]/CLK"]] fast]
      if {$arrival eq ""} {
        set arrival 0.0
      }
      lappend ranked [list $arrival [lsort -integer $direction -index 2 $registers]]
    }
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      set path [concat $path [lindex $entry 1]]
    }
  }

  # stitch
  set net [lindex $heads $chain]
  set previous ""
  foreach member $path {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    if {$previous ne "" && [lindex $previous 3] ne [lindex $member 3]} {
      incr crossings
    }
    set previous $member
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }
  [[lindex $tails $chain] findITerm A] connect $net
  lappend lengths [llength $path]
}
global_connect
puts "scan order: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
  $crossings links between clock leaves, $removed buffers of the old links removed"
