# The floorplan gives every constant input its own tie cell, so the write masks and read enables of the 14 macros took
# one tie cell a pin (837 cells). The constant inputs of one macro that take the same value share one tie cell here;
# they are static nets, which no timing or slew check reads. The sharing holds through placement only: the resize
# step and the setup repairs give each input its own tie cell again, so the final layout keeps 923 tie cells.
set block [ord::get_db_block]
set removed 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set shared [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set tie ""
    foreach other [$net getITerms] {
      if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tie [$other getInst]
      }
    }
    if {$tie eq ""} {
      continue
    }
    set kind [[$tie getMaster] getName]
    if {[dict exists $shared $kind]} {
      $iterm disconnect
      $iterm connect [dict get $shared $kind]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    } else {
      dict set shared $kind $net
    }
  }
}
puts "tie share: $removed tie cells removed, [llength [get_cells -quiet -filter "ref_name =~ TIE*"]] left"
