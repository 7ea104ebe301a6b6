read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)

# netlist for the equivalence check
if {[info exists ::env(LAYOUT_VERILOG)]} {
  write_verilog $::env(LAYOUT_VERILOG)
}
