# Copies a synthesized netlist with the data input of one register joined to its own output, so the register never
# takes its reset and stays unknown in a four-state simulation from X. Usage: tclsh fourstate_unreset.tcl NETLIST
# COPY [REGISTER], where REGISTER is part of the instance name (default u_ingress.west_ready).
lassign $argv source target register
if {$register eq ""} {
  set register u_ingress.west_ready
}

set channel [open $source]
set text [read $channel]
close $channel

set pattern "\\yDFFHQNx\\d+_ASAP7_75t_\\w+\\s+\\\\[string map {. \\.} $register]\\\$\[^;\]*?;"
if {![regexp -indices $pattern $text range]} {
  puts stderr "fourstate_unreset: no register $register in $source"
  exit 1
}
lassign $range first last
set flop [string range $text $first $last]
if {![regexp {\.QN\(([^()]*)\)} $flop -> output]} {
  puts stderr "fourstate_unreset: register $register has no QN"
  exit 1
}
regsub {\.D\([^()]*\)} $flop ".D($output)" cut
set text [string replace $text $first $last $cut]

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "fourstate_unreset: data input of $register joined to its output $output in $target"
