# Clock skew and insertion delay of clk_core at the registers and at the macro clock pins, at every corner.
# Insertion delay is the arrival of the rising edge at a clock pin, midway between its early and late arrival,
# and skew is the spread of that figure over a group. The advance is the registers' mean less the macros' mean.
# A corner, register or macro clock pin that the clock does not reach fails the report.
set misses 0
proc miss {text} {
  global misses
  puts "clock_report: MISS: $text"
  incr misses
}

# design
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
if {[info exists ::env(CLOCK_NETLIST)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CLOCK_NETLIST)
  link_design $::env(CLOCK_TOP)
} else {
  read_db $::env(CLOCK_ODB)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}

# parasitics
# A SPEF is read for every corner, since the kit has one set of extraction rules.
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  estimate_parasitics -$parasitics
} elseif {[file exists $parasitics]} {
  foreach corner $corners {
    read_spef -corner $corner $parasitics
  }
} else {
  miss "no parasitics: $parasitics"
}

# clock pins by group
set block [ord::get_db_block]
set gate_driven [dict create]
proc behind_gate {net} {
  global gate_driven
  set start $net
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    if {[dict exists $gate_driven [$net getName]]} {
      set result [dict get $gate_driven [$net getName]]
      dict set gate_driven [$start getName] $result
      return $result
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      dict set gate_driven [$start getName] 1
      return 1
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
    incr seen
  }
  dict set gate_driven [$start getName] 0
  return 0
}

set free {}
set gated {}
set macro_pins {}
set macro_missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set port [get_lib_pins -quiet "*/[$master getName]/[[$iterm getMTerm] getName]"]
      if {$port ne "" && [get_property [lindex $port 0] is_clock]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm getNet] eq "NULL"} {
          miss "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
          incr macro_missing
        } else {
          lappend macro_pins $pin
        }
      }
    }
    continue
  }
  if {![regexp {^(SDF|DFF)} [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    miss "register [$inst getName] has no clock"
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  if {[behind_gate [$clock getNet]]} {
    lappend gated $pin
  } else {
    lappend free $pin
  }
}

# Rising arrivals of pins at one corner: a list of {name early late}, and the count of pins the clock misses.
proc arrivals {pins corner} {
  set found {}
  set unclocked 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      lappend found [list [get_full_name $pin] $early $late]
    } else {
      incr unclocked
    }
  }
  list $found $unclocked
}

proc summary {found} {
  set middles [lmap entry $found { expr {([lindex $entry 1] + [lindex $entry 2]) / 2.0} }]
  set earlies [lmap entry $found { lindex $entry 1 }]
  set lates [lmap entry $found { lindex $entry 2 }]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  list $mean $low $high [expr {$high - $low}] [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}]
}

# report
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock_report clk_core parasitics $parasitics"
puts $report [format "%-8s %-18s %6s %9s %9s %9s %9s %11s" corner group pins mean_ps min_ps max_ps skew_ps ocv_skew_ps]
if {[llength $free] + [llength $gated] == 0} {
  miss "no registers"
}
if {[llength $macro_pins] + $macro_missing == 0} {
  miss "no macro clock pins"
}
foreach corner $corners {
  set means [dict create]
  foreach group {free gated registers macros} pins [list $free $gated [concat $free $gated] $macro_pins] {
    if {[llength $pins] == 0} {
      continue
    }
    lassign [arrivals $pins $corner] found unclocked
    if {$unclocked > 0} {
      miss "$unclocked $group clock pins get no rising clk_core at $corner"
    }
    if {[llength $found] == 0} {
      continue
    }
    lassign [summary $found] mean low high skew ocv
    dict set means $group $mean
    puts $report [format "%-8s %-18s %6d %9.1f %9.1f %9.1f %9.1f %11.1f" $corner $group [llength $found] $mean $low $high $skew $ocv]
    if {$group eq "registers" && $high <= 0.0} {
      miss "registers see an ideal clock at $corner"
    }
    if {$group eq "macros"} {
      foreach entry [lsort -index 0 $found] {
        lassign $entry name early late
        puts $report [format "%-8s %-40s %9.1f" $corner $name [expr {($early + $late) / 2.0}]]
      }
    }
  }
  if {[dict exists $means registers] && [dict exists $means macros]} {
    puts $report [format "%-8s advance of the macros %.1f ps" $corner [expr {[dict get $means registers] - [dict get $means macros]}]]
  } else {
    miss "no advance at $corner"
  }
}
close $report

if {![file exists $::env(CLOCK_REPORT)] || [file size $::env(CLOCK_REPORT)] == 0} {
  miss "the report $::env(CLOCK_REPORT) is missing or empty"
} else {
  set file [open $::env(CLOCK_REPORT)]
  puts [read $file]
  close $file
}
if {$misses > 0} {
  puts "clock_report: FAIL ($misses misses)"
  exit 1
}
puts "clock_report: PASS"
