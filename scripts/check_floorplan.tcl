# Inputs (environment): CHECK_LEFS, CHECK_DEF, CHECK_CONFIG (flow/config.mk), CHECK_PINS (folder of pin order
# files). Any miss, or an input that cannot be read, ends the run with exit code 1.
set target_utilization 54.0
set utilization_below 3.0
set utilization_above 1.0
set chains 16
set order {
  u_bucket_memory u_header_memory
  u_key_memory_0 u_key_memory_1 u_key_memory_2 u_key_memory_3
  u_value_memory_0 u_value_memory_1 u_value_memory_2 u_value_memory_3
  u_value_memory_4 u_value_memory_5 u_value_memory_6 u_value_memory_7
}
set misses 0

proc miss {message} {
  puts "check_floorplan: MISS: $message"
  incr ::misses
}

proc done {} {
  if {$::misses > 0} {
    puts "check_floorplan: FAIL ($::misses misses)"
    exit 1
  }
  puts "check_floorplan: PASS"
  exit 0
}

# inputs
foreach name {CHECK_LEFS CHECK_DEF CHECK_CONFIG CHECK_PINS} {
  if {![info exists ::env($name)]} {
    miss "$name is not set"
    done
  }
}
foreach path [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF) $::env(CHECK_CONFIG)]] {
  if {![file readable $path]} {
    miss "cannot read $path"
    done
  }
}
if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  miss "cannot load the layout: $message"
  done
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  expr {$value / double($::dbu)}
}

# utilization
# Standard cells (taps included, fill left out) and macros over the core, from 3 points below the target to 1
# above. The outline holds back about 2 points for the clock tree and hold buffers and about 2 for timing
# repair, which come after placement or only partly by then.
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  }
}
if {$unplaced > 0} {
  miss "$unplaced instances are not placed"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {$utilization < $target_utilization - $utilization_below || $utilization > $target_utilization + $utilization_above} {
  miss "utilization [format %.1f $utilization]% is outside $target_utilization% -$utilization_below/+$utilization_above points"
}
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
if {abs($aspect - 2.0) > 0.01} {
  miss "core is [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, not 2:1"
}
puts "check_floorplan: core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um, utilization [format %.1f $utilization]%"

# macro row
# The fourteen macros stand in data-flow order from west to east, flush with the north edge of the core, as
# pairs of R0 and MY with their pins facing the channels.
set placed {}
foreach inst $macros {
  if {![regexp {^(u_\w+)[./]u_macro$} [$inst getName] -> wrapper]} {
    miss "macro [$inst getName] is not one of the planned memories"
    continue
  }
  lappend placed [list $wrapper [[$inst getBBox] xMin] $inst]
}
set placed [lsort -integer -index 1 $placed]
set names [lmap entry $placed {lindex $entry 0}]
if {[join $names] ne [join $order]} {
  miss "macros from west to east are {[join $names]}, not {[join $order]}"
}
set index 0
foreach entry $placed {
  set inst [lindex $entry 2]
  set box [$inst getBBox]
  set expected [expr {$index % 2 == 0 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    miss "[$inst getName] is [$inst getOrient], not $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] is not inside the core"
  }
  if {[um [expr {[$core yMax] - [$box yMax]}]] > 0.1} {
    miss "[$inst getName] stands [format %.3f [um [expr {[$core yMax] - [$box yMax]}]]] um below the north edge of the core"
  }
  if {$index > 0} {
    set gap [um [expr {[$box xMin] - $previous}]]
    if {$index % 2 == 1 && $gap != 0} {
      miss "[$inst getName] does not abut its pair ([format %.3f $gap] um)"
    }
    if {$index % 2 == 0 && ($gap < 9.5 || $gap > 15.0)} {
      miss "channel west of [$inst getName] is [format %.3f $gap] um, not about 10 um"
    }
  }
  set previous [$box xMax]
  incr index
}

# keep-outs
# No standard cell may come within 2 um of a macro, and soft blockages cover the pin channels.
set halo [expr {round(2.0 * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      miss "[$inst getName] lies within the 2 um keep-out of [$macro getName]"
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < [llength $order] / 2 + 1} {
  miss "$soft soft blockages over the macro channels, expected [expr {[llength $order] / 2 + 1}]"
}

# pins
proc pin_order {edge} {
  set file [open "$::env(CHECK_PINS)/$edge.txt"]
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
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return ""
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}
set sides {west xMin east xMax south yMin north yMax}
set core_third [expr {[$core dx] / 3}]
set bterms 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr bterms
  }
}
set listed 0
foreach {edge side} $sides {
  if {[catch {pin_order $edge} names]} {
    miss "cannot read the pin order file of the $edge edge: $names"
    continue
  }
  incr listed [llength $names]
  set positions {}
  set missing {}
  foreach name $names {
    set box [pin_box $name]
    if {$box eq ""} {
      lappend missing $name
      continue
    }
    if {[$box $side] != [$die $side]} {
      miss "pin $name is not on the $edge edge"
      continue
    }
    set position [expr {$edge in {west east} ? -([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    lappend positions [list $name $position]
    if {[string match south_req* $name] && ($position < [$core xMin] + $core_third || $position > [$core xMin] + 2 * $core_third)} {
      miss "pin $name is outside the middle third of the south edge"
    }
    if {[string match south_rsp* $name] && $position < [$core xMin] + 2 * $core_third} {
      miss "pin $name is outside the east third of the south edge"
    }
    if {$name eq "clk_core" && abs($position - ([$die xMin] + [$die xMax]) / 2) > $dbu} {
      miss "clk_core is not in the middle of the north edge"
    }
  }
  if {[llength $missing] > 0} {
    miss "[llength $missing] pins of the $edge pin order file are missing or not placed, such as [lrange $missing 0 2]"
  }
  set previous ""
  foreach entry $positions {
    if {$previous ne "" && [lindex $entry 1] <= [lindex $previous 1]} {
      miss "pin [lindex $entry 0] is out of the order of the $edge pin order file (after [lindex $previous 0])"
    }
    set previous $entry
  }
}
if {$listed != $bterms} {
  miss "the pin order files list $listed pins, the layout has $bterms"
}

# scan chains
# Each chain runs from scan_in[i] through scan flops (SI to QN, across buffers, hold buffers and inverters) to
# scan_out[i].
proc sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while {1} {
    set next [sinks $net]
    set flops_next [lsearch -all -inline -index 0 $next flop]
    set ports_next [lsearch -all -inline -index 0 $next port]
    if {[llength $flops_next] == 0 && [llength $ports_next] == 1} {
      set end [lindex $ports_next 0 1]
      break
    }
    if {[llength $flops_next] != 1} {
      miss "chain $chain forks or stops after $length flops ([llength $flops_next] scan inputs follow)"
      break
    }
    set flop [lindex $flops_next 0 1]
    if {[dict exists $visited [$flop getName]]} {
      miss "chain $chain reaches [$flop getName] a second time"
      break
    }
    dict set visited [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      miss "chain $chain stops at the open output of [$flop getName]"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    miss "chain $chain ends at $end, not scan_out\[$chain\]"
  }
  lappend lengths $length
}
set stitched [dict size $visited]
if {$stitched != [llength $flops]} {
  miss "[expr {[llength $flops] - $stitched}] of [llength $flops] scan flops are on no chain"
}
if {[llength $lengths] == $chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > max(2, $longest / 100)} {
    miss "chain lengths run from $shortest to $longest flops"
  }
  puts "check_floorplan: $chains chains of $shortest to $longest flops, $stitched scan flops"
}
foreach flop $flops {
  if {[[$flop findITerm SE] getNet] eq "NULL"} {
    miss "scan enable of [$flop getName] is open"
  }
}

# routing layers
# Signals route on M2 to M7. M8 and M9 carry only the supply mesh, with the supply pins on M9.
set config [open $::env(CHECK_CONFIG)]
set settings [read $config]
close $config
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export $name = (\\S+)\$" $settings -> found] || $found ne $value} {
    miss "the flow does not set $name to $value"
  }
}
set signal_layers {M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          miss "supply pin [$bterm getName] is on $layer, not M9"
        }
      } elseif {$layer ni $signal_layers} {
        miss "pin [$bterm getName] is on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[catch {odb::dbWireDecoder decoder; decoder begin $wire} message]} {
    miss "cannot read the wires of [$net getName]: $message"
    continue
  }
  while {[set opcode [decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[decoder getLayer] getName]
    if {$layer in {M8 M9 V8 V9}} {
      miss "signal net [$net getName] has a wire on $layer"
      break
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    miss "supply net $name is missing"
    continue
  }
  set top 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        incr top
      }
    }
  }
  if {$top == 0} {
    miss "supply net $name has no M9 mesh"
  }
}

done
