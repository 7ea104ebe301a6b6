set step $::env(VIEWS_STEP)

# libraries
# A timing model session loads one corner only. With all three loaded, the fast model took the slow corner's
# minimum period.
if {$step eq "liberty"} {
  set corner $::env(VIEWS_CORNER)
  define_corners $corner
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
} else {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
}

read_db $::env(VIEWS_ODB)

# abstract
if {$step eq "abstract"} {
  set full_lef $::env(VIEWS_WORK)/abstract_full.lef
  write_abstract_lef -bloat_occupied_layers $full_lef

  # supply pin layers
  set supply_layers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }

  # The writer covers every layer that holds a shape, the supply pin layer and the implant layers too. M9 holds
  # nothing but the supply pins, and a cover there would hide them from the chip's grid, so the obstruction keeps
  # only the routing layers below the supply pins.
  set tech [ord::get_db_tech]
  set source [open $full_lef]
  set target [open $::env(VIEWS_LEF) w]
  set obstruction 0
  set keep 1
  while {[gets $source line] >= 0} {
    set words [string map {";" " "} $line]
    if {[lindex $words 0] eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && [lindex $words 0] eq "END"} {
      set obstruction 0
      set keep 1
    } elseif {$obstruction && [lindex $words 0] eq "LAYER"} {
      set layer [$tech findLayer [lindex $words 1]]
      set keep [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $supply_layers}]
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target

  # netlist without fillers and taps, the masters that have no timing model
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical && [get_lib_cells -quiet $master] eq ""} {
      lappend physical $master
    }
  }
  puts "views: left out of the netlist: [lsort $physical]"
  write_verilog -remove_cells $physical $::env(VIEWS_VERILOG)
  exit
}

# parasitics
read_spef $::env(VIEWS_SPEF)

# constraints
# The SDC is read after the SPEF with the tree marked as built, so that the port budgets count from the
# registers' mean arrival on the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# worst paths of the corner, then its model
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -corner $corner -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIBERTY)
