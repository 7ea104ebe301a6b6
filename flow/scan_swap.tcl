# Every flop is swapped for its scan twin (DFFHQNx* to SDFHx*, same drive and Vt) under its own name.
# The scan input stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "[$master getName] has no scan twin"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$left > 0} {
  utl::error FLW 922 "$left flops have no scan twin"
}
puts "scan swap: $swapped flops"

source [file join [file dirname [info script]] tie_share.tcl]
