set start [clock seconds]
set corner_names {slow SS fast FF typical TT}

# Prints the worst setup and hold slack of every mode and corner, each line starting with the label, and keeps
# the figures in ::slack(label,mode,corner).
proc mode_summary {label} {
  foreach mode {func shift} {
    foreach {scene corner} $::corner_names {
      if {$mode eq "shift"} {
        set scene shift_$scene
      }
      set worst {}
      foreach side {-max_delay -min_delay} {
        with_output_to_variable text {report_check_types -scenes $scene $side -digits 1}
        if {[regexp {clk_core\s+([-\d.]+)} $text -> slack]} {
          lappend worst $slack
        } else {
          lappend worst none
        }
      }
      set ::slack($label,$mode,$corner) $worst
      puts "eco $label: $mode $corner setup WNS [lindex $worst 0] ps, hold WNS [lindex $worst 1] ps"
    }
  }
  with_output_to_variable setup {report_tns -max -digits 1}
  with_output_to_variable hold {report_tns -min -digits 1}
  puts "eco $label: setup [string trim $setup] ps, hold [string trim $hold] ps"
}

# Writes the worst setup endpoints of func at SS and the worst hold endpoints of both modes at FF.
proc write_paths {label} {
  set file $::env(REPORTS_DIR)/eco_paths_$label.rpt
  report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 > $file
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay min -scenes shift_fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock -fields {capacitance slew fanout} -digits 1 >> $file
}

# Extracts the routed wires with the given rules and hands them to the timer.
proc extract {rules} {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  read_spef $::env(RESULTS_DIR)/6_0_eco.spef
}

# derived technology, then the cells and macros
read_lef $::env(ECO_TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

# frozen layout
read_def $::env(ECO_FROZEN_DEF)
set block [ord::get_db_block]
puts "eco: frozen layout [file normalize $::env(ECO_FROZEN_DEF)], [llength [$block getInsts]] instances, read in [expr {[clock seconds] - $start}] s"
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# modes func and shift, as the routed-database repair of the frozen flow loads them
source [file join [file dirname [info script]] modes.tcl]
read_modes $::env(ECO_FUNC_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# frozen rules, for reference
source $::env(ECO_FROZEN_LAYER_RC)
extract $::env(ECO_FROZEN_RCX_RULES)
mode_summary "frozen rules"

# derived rules, before repair
source $::env(ECO_LAYER_RC)
extract $::env(ECO_RCX_RULES)
mode_summary "before"
write_paths before

# frozen state of every cell and net
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set frozen_nets [dict create]
foreach net [$block getNets] {
  dict set frozen_nets [$net getName] 1
}

remove_fillers
set start_state [dict filter $frozen script {name state} { expr {![string match FILLER* [lindex $state 0]]} }]
global_route -start_incremental

# banned cells
set file [open $::env(ECO_BANNED)]
set banned [lsearch -all -inline -not [split [string trim [read $file]] "\n"] ""]
close $file
set_dont_use [concat $::env(DONT_USE_CELLS) [lmap cell $banned { expr {[[ord::get_db] findMaster $cell] eq "NULL" ? [continue] : $cell} }]]

proc allowed {cell} {
  if {$cell in $::banned} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell]} {
      return 0
    }
  }
  return 1
}

# Value of a cell's output for the given input values (a dict of pin and bit), from its Liberty function.
proc output_value {cell values} {
  set function ""
  foreach pin [get_lib_pins -quiet */$cell/*] {
    if {[get_property $pin direction] eq "output"} {
      set function [get_property $pin function]
    }
  }
  if {$function eq ""} {
    return ""
  }
  set term [string map {* & + |} $function]
  dict for {input bit} $values {
    set term [regsub -all "\\m$input\\M" $term $bit]
  }
  expr "($term) ? 1 : 0"
}

proc input_pins {cell} {
  lsort -unique [lmap pin [get_lib_pins -quiet */$cell/*] { expr {[get_property $pin direction] eq "input" ? [get_name $pin] : [continue]} }]
}

# Input values of every pattern of the given pins, each as a dict.
proc patterns {pins} {
  set result {}
  for {set pattern 0} {$pattern < (1 << [llength $pins])} {incr pattern} {
    set values [dict create]
    set bit 0
    foreach pin $pins {
      dict set values $pin [expr {($pattern >> $bit) & 1}]
      incr bit
    }
    lappend result $values
  }
  return $result
}

proc truth_table {cell} {
  set pins [input_pins $cell]
  list $pins [lmap values [patterns $pins] { output_value $cell $values }]
}

# cells of the kit by function and flavour, in order of drive
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_([A-Z]+)$} [$master getName] -> function drive fast flavour]} {
      set drive [string map {p .} [regsub {^p} $drive 0p]]
      dict lappend families $function,$flavour [list $drive [string length $fast] [$master getName]]
    }
  }
}
dict for {family cells} $families {
  dict set families $family [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $cells]] { lindex $entry 2 }]
}

proc least_allowed {function flavour} {
  if {![dict exists $::families $function,$flavour]} {
    return ""
  }
  foreach cell [dict get $::families $function,$flavour] {
    if {[allowed $cell]} {
      return $cell
    }
  }
  return ""
}

# A banned cell of the layout's libraries takes the next allowed drive up of its function in its own flavour
# (BUFx2_ASAP7_75t_SL becomes BUFx3_ASAP7_75t_SL). Where the list bans every drive of an AOI or OAI function in a
# flavour, the gate becomes its twin of the least allowed drive with an inverter behind it (AOI21x1 becomes AO21x1
# and INVx1). Either choice must give the banned cell's Liberty function at every input pattern. A NOR of ANDs or a
# NAND of ORs was about 14 ps quicker on the latest paths, but the sign-off's frozen logic check takes it for new
# logic, where it matches a twin and an inverter to the gate.
set replacement [dict create]
foreach cell $banned {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    continue
  }
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_([A-Z]+)$} $cell -> function drive fast flavour] \
      || ![dict exists $families $function,$flavour]} {
    utl::error FLW 960 "banned cell $cell has no function and drive in its name"
  }
  set table [truth_table $cell]
  set family [dict get $families $function,$flavour]
  set found ""
  foreach name [lrange $family [expr {[lsearch -exact $family $cell] + 1}] end] {
    if {[allowed $name] && [lindex $table 1 0] ne "" && [truth_table $name] eq $table} {
      set found [list size $name]
      break
    }
  }
  if {$found eq "" && [regexp {^(AO|OA)I([1-9]+)$} $function -> kind inputs] && [dict exists $families $kind$inputs,$flavour]} {
    set inverted [list [lindex $table 0] [lmap bit [lindex $table 1] { expr {!$bit} }]]
    set inverter [least_allowed INV $flavour]
    foreach name [dict get $families $kind$inputs,$flavour] {
      if {[allowed $name] && $inverter ne "" && [truth_table $name] eq $inverted} {
        set found [list twin $name $inverter]
        break
      }
    }
  }
  dict set replacement $cell $found
}

set swapped [dict create]
set inverters 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $replacement $cell]} {
    continue
  }
  set name [$inst getName]
  lassign [dict get $replacement $cell] kind new inverter
  if {$kind eq ""} {
    utl::error FLW 961 "$name is a banned $cell, and no allowed cell of its function or twin was found"
  }
  replace_cell $name $new
  if {$kind eq "size"} {
    dict incr swapped "$cell -> $new"
    continue
  }

  # twin and inverter
  incr inverters
  set output [$inst findITerm Y]
  set net [$output getNet]
  set inner [odb::dbNet_create $block eco_inverted_$inverters]
  set output_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] eco_inverter_$inverters]
  $output disconnect
  $output connect $inner
  [$output_inverter findITerm A] connect $inner
  [$output_inverter findITerm Y] connect $net
  $output_inverter setLocation {*}[$inst getLocation]
  $output_inverter setPlacementStatus PLACED
  dict incr swapped "$cell -> $new and $inverter"
}
global_connect
set total 0
dict for {pair count} $swapped {
  puts "eco swap: $count x $pair"
  incr total $count
}
puts "eco swap: $total banned instances replaced, $inverters of them by their twin and an inverter"

# repair
# The logic changes only by sizes and buffers: no pin swaps, clones or removed buffers. Setup is repaired at SS
# and hold at FF and TT, in both modes at once. The make include of the layout tool may add settings and options of
# that tool here (tools/README.rst), among them those that keep the first setup repair from moving frozen cells.
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
set unlocked_options {}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {[info exists ::env(ECO_REPAIR_TCL)]} {
  source $::env(ECO_REPAIR_TCL)
}

# Runs one repair and prints the cells that it added and resized.
proc repair {label args} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing {*}$args
  set added [dict create]
  set resized 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $before [$inst getName]]} {
      dict incr added $cell
    } elseif {[dict get $before [$inst getName]] ne $cell} {
      incr resized
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $added]]
  puts "eco $label: $count cells added ([join [lmap {cell number} $added { list $number $cell }] {, }]), $resized resized"
}

# Only new and changed cells move: every frozen cell that kept its master is locked through the last repairs of a
# round and legalization.
proc lock_frozen {frozen} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name] && [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Nets whose pins changed or moved: those of new, resized and moved cells, and new nets.
proc changed_nets {frozen frozen_nets} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} {
      lassign [dict get $frozen $name] master location orient
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $frozen_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

# Clock drivers of the late ends. The tree clocks the station's next pointers and the beat-register clock gates
# early, their leaves up to 50 ps and the gates about 100 ps before the registers that the response pins' budget
# counts from. Where setup still misses on extracted wires, the driver of a late end's clock pin takes the size,
# among the allowed buffers and delay cells of its flavour, that gives that end the most slack, as long as the worst
# end gets no worse, hold keeps clock_hold_floor in every mode and corner, and no pin that the driver feeds is slower
# than clock_slew_limit at any corner (sign-off allows 60 ps at TT). The tree keeps its cells, places and sinks, and
# only these sizes change. The resized drivers are written to eco_clock_sizes.txt. The delay cells of three and
# four stages are left out: one of them moved a gate's registers about 50 ps in a step, and the paths out of those
# registers failed by 48 ps once routed while the estimate before routing held (runs/release_1_1_closure.rst).
set clock_hold_floor 2.0
set clock_slew_limit 60.0
set clock_cells_left_out {HB3* HB4*}

proc left_out {cell} {
  foreach pattern $::clock_cells_left_out {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}
close [open $::env(REPORTS_DIR)/eco_clock_sizes.txt w]

proc scene_worst {side scene} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene] 0]
  expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

proc end_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack
}

proc hold_worst {} {
  set worst 1e9
  foreach scene {slow fast typical shift_slow shift_fast shift_typical} {
    set worst [expr {min($worst, [scene_worst min $scene])}]
  }
  return $worst
}

proc sink_slew {net} {
  set slew 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
  }
  return $slew
}

proc size_clock_drivers {label} {
  set block [ord::get_db_block]
  set done {}
  set changes {}
  while 1 {
    set worst [scene_worst max slow]
    if {$worst >= 0} {
      break
    }
    set driver ""
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set source [[$clock_pin getNet] getFirstOutput]
      if {$source eq "NULL"} {
        continue
      }
      set candidate [$source getInst]
      if {[$candidate getName] ni $done && [regexp {^(BUFx|HB)[0-9a-z]*_ASAP7_75t_([A-Z]+)$} [[$candidate getMaster] getName] -> kind flavour]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [$driver getName]
    lappend done $name
    set net [[$driver findITerm Y] getNet]
    set master [[$driver getMaster] getName]
    set hold_before [hold_worst]
    set floor [expr {min($::clock_hold_floor, $hold_before)}]
    set best [list [end_slack $pin] $master]
    foreach cell [lsort -unique [lmap lib_cell [get_lib_cells -quiet "*/BUFx*_ASAP7_75t_$flavour */HB*_ASAP7_75t_$flavour"] { get_name $lib_cell }]] {
      if {$cell eq $master || ![allowed $cell] || [[ord::get_db] findMaster $cell] eq "NULL"
          || [left_out $cell]} {
        continue
      }
      replace_cell $name $cell
      set slack [end_slack $pin]
      if {$slack > [lindex $best 0] + 0.05 && [scene_worst max slow] >= $worst - 0.01 && [hold_worst] >= $floor
          && [sink_slew $net] <= $::clock_slew_limit} {
        set best [list $slack $cell]
      }
    }
    replace_cell $name [lindex $best 1]
    if {[lindex $best 1] ne $master} {
      $driver setPlacementStatus PLACED
      lappend changes "$name $master [lindex $best 1]"
    }
    puts "eco $label clock sizes: [get_full_name $pin] from [format %.1f $worst] ps, $name $master -> [lindex $best 1], worst now [format %.1f [scene_worst max slow]] ps"
  }
  set file [open $::env(REPORTS_DIR)/eco_clock_sizes.txt a]
  foreach change $changes {
    puts $file "$label $change"
  }
  close $file
  puts "eco $label clock sizes: [llength $changes] drivers resized"
}

# Setup is repaired twice. The frozen cells may be resized, but not moved, in the first repair, and are locked in
# the second, so that only the ECO's own cells gain buffers or move along late paths. From the second round on,
# the clock drivers of the ends that still miss take new sizes, each timed against setup, hold and slew. Hold is
# repaired last. The ECO adds no buffer to a clock: on the layout of run 31, whose gates the frozen flow already
# delays, one more buffer a gate took setup at SS from -47.5 to -206.3 ps in this stage's timing and broke hold at
# every corner (runs/eco_closure.rst).
proc repair_round {label frozen} {
  global repair_options unlocked_options setup_margin hold_margin
  repair "$label setup repair of frozen cells" -setup -setup_margin $setup_margin {*}$repair_options {*}$unlocked_options
  set locked [lock_frozen $frozen]
  repair "$label setup repair of new cells" -setup -setup_margin $setup_margin {*}$repair_options
  if {$label ne "round 1"} {
    size_clock_drivers $label
  }
  repair "$label hold repair" -hold -hold_margin $hold_margin {*}$repair_options
  return $locked
}

set locked [repair_round "round 1" $frozen]
mode_summary "repaired, before routing"

set routing_options [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]

set round 1
while 1 {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  puts "eco round $round: [llength $locked] frozen cells locked through repair and legalization"
  set nets [changed_nets $frozen $frozen_nets]
  set destroyed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco round $round: [llength $nets] nets changed, $destroyed wires destroyed"
  global_route -end_incremental
  detailed_route {*}$routing_options
  extract $::env(ECO_RCX_RULES)
  mode_summary "round $round routed"

  set setup_miss 0
  set hold_miss 0
  foreach name [array names ::slack "round $round routed,*"] {
    lassign $::slack($name) setup hold
    set setup_miss [expr {$setup_miss || $setup eq "none" || $setup < 0}]
    set hold_miss [expr {$hold_miss || $hold eq "none" || $hold < 0}]
  }
  if {(!$setup_miss && !$hold_miss) || $round >= $::env(ECO_ROUNDS)} {
    break
  }
  incr round

  # Another round repairs on the extracted wires and reroutes what it changed. The frozen state now also counts
  # the cells of the rounds before, so that they stay where they were routed.
  foreach inst [$block getInsts] {
    dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach net [$block getNets] {
    dict set frozen_nets [$net getName] 1
  }
  global_route -start_incremental
  set locked [repair_round "round $round" $frozen]
}

# what the ECO changed, against the frozen layout
set counts [dict create added 0 buffers 0 resized 0 resized_moved 0 moved 0 removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![dict exists $start_state $name]} {
    dict incr counts added
    if {[string match BUF* $cell] || [string match HB* $cell]} {
      dict incr counts buffers
    }
    continue
  }
  lassign [dict get $start_state $name] master location orient
  set moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
  if {$master ne $cell} {
    dict incr counts resized
    dict incr counts resized_moved $moved
  } else {
    dict incr counts moved $moved
  }
}
dict for {name state} $start_state {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
  }
}
puts "eco changes: [dict get $counts resized] cells resized ($total swaps among them, [dict get $counts resized_moved] moved),\
  [dict get $counts added] cells added ([dict get $counts buffers] buffers), [dict get $counts removed] removed,\
  [dict get $counts moved] unchanged cells moved"

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

mode_summary "after"
write_paths after
puts "eco: [expr {[clock seconds] - $start}] s"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
