set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set advance $::env(MACRO_CLOCK_ADVANCE)

# Mean arrival of the rising clock at the given pins, in ps, for one corner; pins the clock does not reach upright
# are left out.
proc mean_rising_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  expr {$sum / $count}
}

proc place_near {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# macro clock pins set aside by cts.tcl
set macro_pins {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      utl::error FLW 942 "[$inst getName]/$pin is still on a clock net"
    }
    lappend macro_pins $iterm
  }
}
if {[llength $macro_pins] == 0} {
  utl::error FLW 943 "no macro clock pins to connect"
}

# channels of the macro row, the end channels included
set core [$block getCoreArea]
set edges [list [list [$core xMin] [$core xMin]]]
foreach inst $macros {
  lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
lappend edges [list [$core xMax] [$core xMax]]
set edges [lsort -integer -index 0 $edges]
set channels {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > $dbu} {
    lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2.0 / $dbu}]
  }
}

# pins by the channel they face
set groups [dict create]
set pin_y 0.0
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {max($pin_y, [$box yMin] / double($dbu))}]
  set nearest 0
  for {set i 1} {$i < [llength $channels]} {incr i} {
    if {abs([lindex $channels $i] - $x) < abs([lindex $channels $nearest] - $x)} {
      set nearest $i
    }
  }
  dict lappend groups $nearest $iterm
}

# macro clock branch
# One driver at the middle of the row feeds one buffer in every channel, which clocks the macro pins facing that
# channel. Each macro clock pin loads 25 fF, hence the strong leaves.
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_L]
set driver_master [$db findMaster BUFx24_ASAP7_75t_L]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set driver [odb::dbInst_create $block $driver_master macro_clock_driver]
set driver_net [odb::dbNet_create $block macro_clock_trunk]
$driver_net setSigType CLOCK
[$driver findITerm Y] connect $driver_net
set nearest [lindex $channels 0]
dict for {channel iterms} $groups {
  set x [lindex $channels $channel]
  set leaf [odb::dbInst_create $block $leaf_master "macro_clock_leaf_$channel"]
  set net [odb::dbNet_create $block "macro_clock_$channel"]
  $net setSigType CLOCK
  [$leaf findITerm Y] connect $net
  [$leaf findITerm A] connect $driver_net
  foreach iterm $iterms {
    $iterm connect $net
  }
  place_near $leaf $x [expr {$pin_y - 1.0}]
  if {abs($x - $middle) < abs($nearest - $middle)} {
    set nearest $x
  }
}
place_near $driver $nearest [expr {$pin_y - 4.0}]

# tap candidates
# Only nets that carry the clock upright and ungated from the port can feed the macros.
set root [[$block findBTerm clk_core] getNet]
set candidates [list [list $root "" [get_ports clk_core]]]
set queue [list [list $root 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match macro_clock_* [$inst getName]]} {
      continue
    }
    if {[string match BUF* $name]} {
      set flip $inverted
    } elseif {[string match INV* $name]} {
      set flip [expr {!$inverted}]
    } else {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend queue [list $output $flip]
    if {!$flip} {
      lappend candidates [list $output $inst [get_pins "[$inst getName]/Y"]]
    }
  }
}

# registers, for the mean arrival
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [get_pins "[$inst getName]/CLK"]
  }
}
set macro_clock_pins [lmap iterm $macro_pins { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]

# tap choice
# The branch is first hung on the port to learn its own delay at FF. The candidates whose arrival comes nearest
# to what the advance asks are then tried in turn, and the best one is kept.
[$driver findITerm A] connect $root
estimate_parasitics -placement
set register_mean [mean_rising_arrival $registers fast]
set branch_delay [mean_rising_arrival $macro_clock_pins fast]
set wanted [expr {$register_mean - $advance - $branch_delay}]
puts [format "macro clock: registers at %.1f ps at FF, branch %.1f ps, tap wanted at %.1f ps" $register_mean $branch_delay $wanted]

set ranked {}
foreach candidate $candidates {
  lassign $candidate net inst pin
  if {$inst eq ""} {
    set arrival 0.0
  } else {
    set arrival [mean_rising_arrival [list $pin] fast]
  }
  if {$arrival ne ""} {
    lappend ranked [list [expr {abs($arrival - $wanted)}] $net $inst $arrival]
  }
}
set ranked [lrange [lsort -real -index 0 $ranked] 0 5]

set best ""
foreach entry $ranked {
  lassign $entry gap net inst arrival
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  estimate_parasitics -placement
  set measured [expr {[mean_rising_arrival $registers fast] - [mean_rising_arrival $macro_clock_pins fast]}]
  puts [format "macro clock: tap %s at %.1f ps gives an advance of %.1f ps at FF" [$net getName] $arrival $measured]
  if {$best eq "" || abs($measured - $advance) < abs([lindex $best 0] - $advance)} {
    set best [list $measured $net $inst]
  }
}
lassign $best measured net inst
[$driver findITerm A] disconnect
[$driver findITerm A] connect $net
puts [format "macro clock: tapped at %s, advance %.1f ps at FF" [$net getName] $measured]
detailed_placement

# scan order by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]

# constraints again
# With the tree built, the port budgets count from the registers' mean arrival at every corner.
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "post tree, before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# setup repair
repair_timing_helper -setup

# late clock gates
# The gates behind the pipeline advance take the response pins' late paths on their enables, while the tree clocks
# each gate ahead of its registers by the depth of its own branch. A gate whose enable still misses by less than
# GATE_SKEW_MARGIN ps gets one buffer on its clock input for each 15 ps, up to GATE_SKEW_BUFFERS, which moves its
# registers as well. Paths out of those registers keep over 40 ps (runs/forwarding_closure.rst), and hold repair
# follows. Only the gates of the ingress stages and the bucket images are behind the advance. The gates of the response
# path's skid and capture registers and of the south request register take 512 and more data bits that come from
# pins and macros with little hold to spare, so a late clock there cost about 900 hold buffers (run 71), and they are
# left to setup repair.
set gate_margin $::env(GATE_SKEW_MARGIN)
set gate_buffers $::env(GATE_SKEW_BUFFERS)
set skew_master BUFx2_ASAP7_75t_L
set skewed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match u_ingress.* [$inst getName]] && ![string match u_bucket.* [$inst getName]]} {
    continue
  }
  set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
  if {$slack eq "" || $slack >= $gate_margin} {
    continue
  }
  set count [expr {min($gate_buffers, int(ceil(($gate_margin - $slack) / 15.0)))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $skew_master -load_pins [get_pins "[$inst getName]/CLK"] -buffer_name gate_skew -net_name gate_skew
  }
  puts [format "late clock gate: %s enable slack %.1f ps, %d clock buffers" [$inst getName] $slack $count]
  incr skewed
}
puts "late clock gate: $skewed gates"

# The gated registers are most of the registers, so the late gates move the mean arrival that the port budgets count
# from. The constraints are read again, or the budgets would keep a reference register that the late gates moved.
if {$skewed > 0} {
  read_sdc $::env(TREE_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "late clock gate, budgets read again:"
  report_worst_slack -max
  repair_timing_helper -setup
}

# hold repair
# Hold buffers are counted by name: every buffer that hold repair adds is new to the database.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# hold misses by kind of pin, ahead of hold repair
set misses [dict create macro 0 scan 0 data 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDFH* [$master getName]]} {
    set kind register
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $name in {CLK SE wclk rclk}} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/$name"] slack_min]
    if {$slack eq "" || $slack >= 0} {
      continue
    }
    if {$kind eq "macro"} {
      dict incr misses macro
    } elseif {$name eq "SI"} {
      dict incr misses scan
    } else {
      dict incr misses data
    }
  }
}
puts "hold: misses before repair: [dict get $misses macro] macro inputs, [dict get $misses data] register data pins, [dict get $misses scan] scan inputs"
# The make include of the layout tool may add options of that tool to both hold repairs (tools/README.rst).
if {![info exists ::hold_repair_options]} {
  set ::hold_repair_options {}
}
repair_timing_helper -hold {*}$::hold_repair_options

# Shift mode times scan_en free at 10 ns. Its hold checks do not depend on the period, so the scan paths are
# repaired here with the case analysis lifted, and it is set again afterwards.
unset_case_analysis [get_ports scan_en]
puts "shift hold, before repair:"
report_worst_slack -min
repair_timing_helper -hold {*}$::hold_repair_options
set_case_analysis 0 [get_ports scan_en]

set added 0
set buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
    if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
      incr buffers
    }
  }
}

# hold buffers in front of the macros, chains counted whole
set macro_buffers [dict create]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {[dict exists $before [$driver getName]] || !([string match BUF* $master] || [string match HB* $master])} {
        break
      }
      dict set macro_buffers [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "hold: $buffers hold buffers added ($added cells), [dict size $macro_buffers] of them in front of macro inputs"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "post tree, after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
