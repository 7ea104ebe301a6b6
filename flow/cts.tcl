# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, a lower-layer value, while the tree routes from M4 up.
set_wire_rc -clock -layers {M5 M6}

# macro clock pins
# The macros leave the clock net while the register tree is built, and post_cts.tcl hangs them on an earlier
# point of that tree. Left on it, they would get a macro tree of their own, balanced apart from the flops.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 941 "[$inst getName]/$pin has no clock"
    }
    $iterm disconnect
    incr detached
  }
}
puts "clock tree: $detached macro clock pins set aside"
