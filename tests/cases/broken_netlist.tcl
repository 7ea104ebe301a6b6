# Copies a gate netlist with the driver of one output port turned from inverter to buffer or back, so a proof of
# the copy against the RTL must fail. Usage: tclsh broken_netlist.tcl NETLIST COPY [PORT]
lassign $argv source target port
if {$port eq ""} {
  set port east_valid
}

set channel [open $source]
set text [read $channel]
close $channel

set driver "(\\y)(INV|BUF)x(\\w+?)(_ASAP7_75t_\\w+)(\\s+\[^;\]*?\\.Y\\(\\s*$port\\s*\\))"
if {![regexp $driver $text -> - kind]} {
  puts stderr "broken_netlist: no inverter or buffer drives $port in $source"
  exit 1
}
set other [expr {$kind eq "INV" ? "BUF" : "INV"}]
regsub $driver $text "\\1${other}x2\\4\\5" text

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "broken_netlist: the driver of $port is now a ${other}x2 in $target"
