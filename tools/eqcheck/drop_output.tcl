lassign $argv port source target
if {$target eq ""} {
  puts stderr "usage: tclsh drop_output.tcl PORT NETLIST COPY"
  exit 2
}

set channel [open $source]
set text [read $channel]
close $channel

# the port leaves the header list and its declaration becomes a wire, so its drivers stay in place
set header_pattern "(\\ymodule\\s+\\S+\\s*\\()(\[^;\]*?)(\\)\\s*;)"
if {![regexp -indices $header_pattern $text -> open_range list_range]} {
  puts stderr "drop_output: no module header in $source"
  exit 1
}
set ports [string range $text {*}$list_range]
set kept {}
foreach name [split $ports ,] {
  set name [string trim $name]
  if {$name ne $port} {
    lappend kept $name
  }
}
if {[llength $kept] == [llength [split $ports ,]]} {
  puts stderr "drop_output: $port is not in the port list of $source"
  exit 1
}
set text [string replace $text {*}$list_range [join $kept ", "]]

set declaration "(\\youtput\\s+(\\\[\[^\]\]*\\\]\\s*)?)($port)(\\s*;)"
if {![regsub $declaration $text {wire \2\3\4} text]} {
  puts stderr "drop_output: no output declaration of $port in $source"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
