# Copies a routed netlist with the scan input of one scan flop tied low, which cuts one chain in two, so the scan
# shift simulation of the copy must fail. Usage: tclsh scan_cut_chain.tcl NETLIST COPY [INDEX], where INDEX counts
# the scan flops in the order of the netlist (default 5000).
lassign $argv source target index
if {$index eq ""} {
  set index 5000
}

set channel [open $source]
set text [read $channel]
close $channel

set flops [regexp -all -inline -indices {\ySDFHx\d+_ASAP7_75t_\w+\s+[^;]*?\.SI\([^()]*\)} $text]
if {[llength $flops] <= $index} {
  puts stderr "scan_cut_chain: $source has [llength $flops] scan flops, none at index $index"
  exit 1
}
lassign [lindex $flops $index] first last
set flop [string range $text $first $last]
regexp {^\S+\s+(\S+)} $flop -> name
regsub {\.SI\([^()]*\)} $flop {.SI(1'b0)} cut
set text [string replace $text $first $last $cut]

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "scan_cut_chain: scan input of $name tied low in $target"
