foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set misses 0

# constraints
# The object queries are wrapped while the constraints are read, so that a name matching nothing is caught.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [original_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
read_sdc $::env(LAYOUT_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename original_$command $command
}
foreach query $unmatched {
  puts "place_check: MISS: constraint query matches nothing: $query"
  incr misses
}

set report $::env(LAYOUT_ODB).unconstrained.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set file [open $report]
set lines [split [string trim [read $file]] "\n"]
close $file
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
  puts "place_check: MISS: the constraints leave gaps, see $report:"
  puts [join [lrange $lines 0 9] "\n"]
  incr misses
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "place_check: MISS: macro [$inst getName] is not fixed"
    incr misses
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "place_check: MISS: macro [$inst getName] is outside the die"
    incr misses
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "place_check: MISS: macro [$inst getName] is off the manufacturing grid"
    incr misses
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      puts "place_check: MISS: macro [$inst getName] overlaps [$other getName]"
      incr misses
    }
  }
}
if {[catch {check_placement} message]} {
  puts "place_check: MISS: placement is not legal: $message"
  incr misses
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "place_check: MISS: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr misses
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "place_check: MISS: supply grid $net is not connected: $message"
    incr misses
  }
}

if {$misses > 0} {
  puts "place_check: FAIL ($misses misses)"
  exit 1
}
puts "place_check: PASS"
