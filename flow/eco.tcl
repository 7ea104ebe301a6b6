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

# The port budgets count from the register nearest the mean clock arrival, which the derived wire capacitance and
# this stage's clock changes move: the reference register that the constraints chose on the frozen layout reads
# about 10 ps early on the ECO's layout (run 55). The constraints of mode func are read again after each such
# change, as sign-off reads them on the final layout.
proc read_budgets {} {
  read_sdc -mode func $::env(ECO_FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# derived rules, before repair
source $::env(ECO_LAYER_RC)
extract $::env(ECO_RCX_RULES)
read_budgets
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
# The logic changes only by sizes and buffers, and by swaps of like pins in the routed repair at the end: no clones
# or removed buffers. Setup is repaired at SS and hold at FF and TT, in both modes at once. The make include of the
# layout tool may add settings and options of that tool here (tools/README.rst), among them those that keep the
# first setup repair from moving frozen cells.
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

# Clock drivers of the late ends. The tree clocks the beat-register clock gates and the station's next pointers
# early, the gates about 100 ps before the registers that the response pins' budget counts from. Where setup still
# misses on extracted wires, the driver of a late end's clock pin takes the size, among the allowed buffers and delay
# cells of its flavour, that gives that end the most slack, as long as the worst end gets no worse, hold keeps
# clock_hold_floor in every mode and corner, no pin that the driver feeds is slower than clock_slew_limit at any
# corner (sign-off allows 60 ps at TT), and no register behind the driver is clocked more than port_skew_bound after
# the mean. Once that driver is sized, the driver before it takes its turn, as long as it feeds this branch alone, so
# that a gate's three delay buffers (GATE_SKEW_BUFFERS) can each take a size. The tree keeps its cells, places and
# sinks, and only these sizes change. The resized drivers are written to eco_clock_sizes.txt. The delay cells of
# three and four stages are left out: one of them moved a gate's registers about 50 ps in a step, and the paths out of
# those registers failed by 48 ps once routed while the estimate before routing held (runs/release_1_1_closure.rst).
# A lower hold floor let the step delay more gates, which moved the registers' mean arrival, and with it every
# input's budget, later: with floors of -5, -10 and -40 ps the ECO ended 3 to 8 ps worse than with 2 ps (run 55).
set clock_hold_floor 2.0
# Judged at TT alone, as sign-off judges it, the slew let a later leaf meet the last miss of run 55 (67.5 ps at SS),
# but the sixth round of that variant left 90 router violations in a crowded spot, so the slew stays judged at every
# corner.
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

# In the last two rounds, where only a few ends still miss, hold is judged only at the ends that the round's hold
# repair could not pad without setup cost, those with less than clock_pad_setup of setup slack; the others may fall
# to clock_hold_limit. Earlier in the ECO the same test let the step delay many gates, which moved the mean arrival
# and every input's budget later (run 55).
set clock_pad_setup 100.0
set clock_hold_limit -15.0

proc hold_worst_unpaddable {floor} {
  set worst $floor
  foreach scene {slow fast typical shift_slow shift_fast shift_typical} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor] {
      if {[get_property [get_property $path endpoint] slack_max] < $::clock_pad_setup} {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}

proc hold_ok {floor round} {
  if {$round >= $::env(ECO_ROUNDS) - 1} {
    return [expr {[hold_worst_unpaddable $floor] >= $floor && [hold_worst] >= $::clock_hold_limit}]
  }
  expr {[hold_worst] >= $floor}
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
  set ::arrival_mean [register_mean]
  puts "eco $label clock sizes: mean register clock arrival [format %.1f $::arrival_mean] ps at SS"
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
      # The driver of the clock pin first. Once that is sized, the driver before it, as long as that drives this
      # branch alone: a gate's clock passes three delay buffers (GATE_SKEW_BUFFERS), whose last one reaches the
      # longest delay cell allowed here in a step.
      set candidate [$source getInst]
      while {[$candidate getName] in $done} {
        set input [[$candidate findITerm A] getNet]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
        if {$upstream eq "NULL" || [llength [lmap iterm [$input getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]] != 1} {
          break
        }
        set candidate [$upstream getInst]
      }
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
    set sinks [clock_sinks $driver]
    set bound [expr {$::arrival_mean + $::port_skew_bound}]
    set best [list [end_slack $pin] $master]
    foreach cell [lsort -unique [lmap lib_cell [get_lib_cells -quiet "*/BUFx*_ASAP7_75t_$flavour */HB*_ASAP7_75t_$flavour"] { get_name $lib_cell }]] {
      if {$cell eq $master || ![allowed $cell] || [[ord::get_db] findMaster $cell] eq "NULL"
          || [left_out $cell]} {
        continue
      }
      replace_cell $name $cell
      set slack [end_slack $pin]
      if {$slack > [lindex $best 0] + 0.05 && [scene_worst max slow] >= $worst - 0.01 && [hold_ok $floor [lindex $label 1]]
          && [sink_slew $net] <= $::clock_slew_limit && [latest_arrival $sinks] <= $bound} {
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

# Clock gates of the late enables. A gate's enable must settle a setup time before the gate's clock, and the
# registers behind the gate are clocked about 110 ps after it, through the gate and two or three buffers of its own
# tree. The frozen flow delays each gate's clock for its enable, which also delays its registers, and the
# beat-register gates' registers already stood 52.5 ps after the mean arrival in the frozen layout (run 53), against
# the 62.5 ps that sign-off allows a port register. A later gate clock then breaks that skew. So, before the clock
# drivers are sized, each gate whose enable misses takes its SLVT twin of the same drive, whose enable setup at SS
# is about 10 ps shorter and whose clock-to-output is about 4 ps shorter, and each buffer of the gate's own tree
# takes the size and flavour, among the allowed buffers of the LVT and SLVT libraries with the same or a higher drive,
# that clocks the latest register behind it earliest. The registers behind a gate then stand earlier, and the
# driver of the gate's clock may delay it by as much again within port_skew_bound. The bound is 53 ps in this
# stage's measure, against the 62.5 ps of sign-off: a gate's registers read up to 4 ps later on the routed layout
# than before routing, and sign-off read the latest gate's registers 2.6 ps further from the mean than a timing of
# the final layout with the slow corner alone (runs 53 and 55).
set port_skew_bound 53.0

# Midpoint of the early and late arrival of the rising clock at a pin in the slow scene, as the port budgets and
# the port-register skew count it.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Mean clock arrival of the registers at SS, macros and clock gates left out.
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set time [clock_arrival $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# Register clock pins behind a clock cell, through buffers, delay cells and clock gates.
proc clock_sinks {inst} {
  set sinks {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|HB|ICG)} [$master getName]]} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set pin [get_pins -quiet [$sink getName]/CLK]
        if {$pin ne ""} {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}

proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins {
    set time [clock_arrival $pin]
    if {$time ne ""} {
      set latest [expr {max($latest, $time)}]
    }
  }
  return $latest
}

# Buffers of a gate's own tree, from the gate outwards.
proc gate_tree {gate} {
  set buffers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^BUFx} [[$sink getMaster] getName]]} {
        lappend buffers $sink
        lappend nets [[$sink findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

proc drive_of {cell} {
  if {![regexp {x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7} $cell -> drive]} {
    return 0
  }
  string map {p .} [regsub {^p} $drive 0p]
}

# Writes a clock-cell change to eco_clock_sizes.txt.
proc record_clock_change {label name old new} {
  set file [open $::env(REPORTS_DIR)/eco_clock_sizes.txt a]
  puts $file "$label $name $old $new"
  close $file
}

proc speed_gates {label} {
  set block [ord::get_db_block]
  set gates {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]] && [string match */ENA [get_full_name $pin]] && $inst ni $gates} {
      lappend gates $inst
    }
  }
  set buffers [lsort -unique [lmap lib_cell [get_lib_cells -quiet "*/BUFx*_ASAP7_75t_L */BUFx*_ASAP7_75t_SL"] { get_name $lib_cell }]]
  set count 0
  foreach gate $gates {
    set name [$gate getName]
    set sinks [clock_sinks $gate]
    set before [latest_arrival $sinks]
    set master [[$gate getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
      replace_cell $name $twin
      $gate setPlacementStatus PLACED
      record_clock_change $label $name $master $twin
      incr count
    }
    foreach buffer [gate_tree $gate] {
      set buffer_name [$buffer getName]
      set current [[$buffer getMaster] getName]
      set net [[$buffer findITerm Y] getNet]
      set below [clock_sinks $buffer]
      set best [list [latest_arrival $below] $current]
      foreach cell $buffers {
        if {$cell eq $current || ![allowed $cell] || [drive_of $cell] < [drive_of $current] || [[ord::get_db] findMaster $cell] eq "NULL"} {
          continue
        }
        replace_cell $buffer_name $cell
        set latest [latest_arrival $below]
        if {$latest < [lindex $best 0] - 0.5 && [sink_slew $net] <= $::clock_slew_limit} {
          set best [list $latest $cell]
        }
      }
      replace_cell $buffer_name [lindex $best 1]
      if {[lindex $best 1] ne $current} {
        $buffer setPlacementStatus PLACED
        record_clock_change $label $buffer_name $current [lindex $best 1]
        incr count
      }
    }
    set after [latest_arrival $sinks]
    puts "eco $label gates: $name [format %.1f $before] -> [format %.1f $after] ps at its latest register,\
      enable slack [format %.1f [get_property [get_pins [$gate getName]/ENA] slack_max]] ps"
  }
  puts "eco $label gates: [llength $gates] gates, $count clock cells changed, setup WNS [format %.1f [scene_worst max slow]] ps,\
    hold WNS [format %.1f [hold_worst]] ps"
}

# Setup is repaired twice. The frozen cells may be resized, but not moved, in the first repair, and are locked in
# the second, so that only the ECO's own cells gain buffers or move along late paths. From the second round on,
# the clock gates whose enables still miss take their SLVT twins and faster trees, and then the clock drivers of the
# ends that still miss take new sizes, each timed against setup, hold, slew and the port-register skew, with the
# budgets read again after each step. Hold is repaired last, at the margin ECO_HOLD_MARGIN. The ECO adds no buffer to
# a clock: on the layout of run 31, whose gates the frozen flow already
# delays, one more buffer a gate took setup at SS from -47.5 to -206.3 ps in this stage's timing and broke hold at
# every corner (runs/eco_closure.rst).
proc repair_round {label frozen} {
  global repair_options unlocked_options setup_margin hold_margin
  repair "$label setup repair of frozen cells" -setup -setup_margin $setup_margin {*}$repair_options {*}$unlocked_options
  set locked [lock_frozen $frozen]
  repair "$label setup repair of new cells" -setup -setup_margin $setup_margin {*}$repair_options
  if {$label ne "round 1"} {
    speed_gates $label
    read_budgets
    size_clock_drivers $label
    read_budgets
  }
  repair "$label hold repair" -hold -hold_margin $hold_margin {*}$repair_options
  return $locked
}

set locked [repair_round "round 1" $frozen]
mode_summary "repaired, before routing"

set routing_options [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]

# Violations that the router's last call left, from its report.
proc route_violations {} {
  set file $::env(REPORTS_DIR)/eco_route_drc.rpt
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
  close $channel
  return $count
}

set round 1
while 1 {
  # New and resized cells land with a free site on each side, so that the pins of the cells that the ECO adds beside
  # the frozen ones stay reachable where the frozen logic is dense.
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    }
  }
  puts "eco round $round: [llength $padded] new and resized cells padded by one site"
  detailed_placement
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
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
  file delete $::env(REPORTS_DIR)/eco_route_drc.rpt
  detailed_route {*}$routing_options
  # Where the ECO's cells crowd the tracks the router can stop with a few violations left (one cut spacing on V6 in
  # the sixth round of run 55). A further call goes on from its wires; the stage fails if three calls leave any.
  set calls 1
  while {[route_violations] > 0} {
    if {$calls >= 3} {
      utl::error FLW 962 "eco round $round: [route_violations] router violations left after $calls calls"
    }
    puts "eco round $round: [route_violations] router violations left, routing again"
    detailed_route {*}$routing_options
    incr calls
  }
  extract $::env(ECO_RCX_RULES)
  read_budgets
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

# Clock nets and the pins that they connect, to hold the clock tree through the routed repair.
proc clock_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] }]]
    }
  }
  return $connections
}

# Last misses, on the routed layout. Where the make include of the layout tool gives a routed repair
# (eco_routed_repair in tools/README.rst), it takes the ends that the last round left short of its margin: a round
# of this stage reroutes every net that it changed, and that moved the worst ends by a few picoseconds in each round
# of run 55. The routed repair changes no clock cell or connection: the stage fails if it does, since the frozen
# table's exceptions list only the clock drivers of eco_clock_sizes.txt.
if {[info procs eco_routed_repair] ne ""} {
  set clocks_before [clock_connections]
  eco_routed_repair $::env(ECO_RCX_RULES) $routing_options
  set clocks_after [clock_connections]
  if {$clocks_after ne $clocks_before} {
    set changed [lmap net [lsort -unique [concat [dict keys $clocks_before] [dict keys $clocks_after]]] {
      expr {[dict exists $clocks_before $net] && [dict exists $clocks_after $net]
        && [dict get $clocks_before $net] eq [dict get $clocks_after $net] ? [continue] : $net}
    }]
    utl::error FLW 963 "eco routed repair: the clock nets [join $changed {, }] changed"
  }
  extract $::env(ECO_RCX_RULES)
  read_budgets
  mode_summary "routed repair"
} else {
  puts "eco routed repair: none in this layout tool"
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
