# Copy of a gate netlist with one scan fault, as a bad input for the flush
# Usage: tclsh scripts/scan_fault.tcl swap|gate|spare_open|spare_named NETLIST.v FAULTY.v
#   swap         the SI nets of the first and the last scan flop change places
#   gate         the test enable of the first clock gate is tied low
#   spare_open   the D input of the first spare flop is left open
#   spare_named  the first scan flop takes the spare prefix

lassign $argv kind netlist faulty
if {$kind ni {swap gate spare_open spare_named} || $faulty eq ""} {
  puts stderr "usage: scan_fault.tcl swap|gate|spare_open|spare_named NETLIST.v FAULTY.v"
  exit 2
}

set channel [open $netlist]
set statements [split [read $channel] ";"]
close $channel

set flops {}
set spares {}
set gates {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*SDF\S+\s+\\?spare_} $statement]} {
    lappend spares $index
  } elseif {[regexp {^\s*SDF\S+ } $statement]} {
    lappend flops $index
  } elseif {[regexp {^\s*ICG\S+ } $statement]} {
    lappend gates $index
  }
  incr index
}
if {[llength $flops] < 2 || ([llength $gates] == 0 && $kind eq "gate")
    || ([llength $spares] == 0 && $kind eq "spare_open")} {
  puts stderr "scan_fault.tcl: $netlist has too few scan flops, clock gates or spare flops"
  exit 2
}

proc instance_name {statement} {
  regexp {^\s*\S+\s+(\\\S+|\S+)} $statement -> name
  return $name
}

proc pin_net {statement pin} {
  regexp "\\.$pin\\(\\s*(\[^()\]*?)\\s*\\)" $statement -> net
  return $net
}

# The connection is replaced by position, so that backslashes in escaped
# names pass unchanged, and an escaped name keeps the space that ends it.
proc set_pin_net {statement pin net} {
  regexp -indices "\\.$pin\\((\[^()\]*)\\)" $statement -> range
  if {[string match {\\*} $net]} {
    append net " "
  }
  return [string replace $statement {*}$range $net]
}

switch $kind {
  swap {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set first_net [pin_net [lindex $statements $first] SI]
    set last_net [pin_net [lindex $statements $last] SI]
    lset statements $first [set_pin_net [lindex $statements $first] SI $last_net]
    lset statements $last [set_pin_net [lindex $statements $last] SI $first_net]
    set note "SI of [instance_name [lindex $statements $first]] and [instance_name [lindex $statements $last]] swapped"
  }
  gate {
    set gate [lindex $gates 0]
    lset statements $gate [set_pin_net [lindex $statements $gate] SE 1'b0]
    set note "SE of [instance_name [lindex $statements $gate]] tied low"
  }
  spare_open {
    set spare [lindex $spares 0]
    lset statements $spare [set_pin_net [lindex $statements $spare] D ""]
    set note "D of [instance_name [lindex $statements $spare]] left open"
  }
  spare_named {
    set flop [lindex $flops 0]
    set name [instance_name [lindex $statements $flop]]
    regsub {^(\s*\S+\s+\\?)} [lindex $statements $flop] {\1spare_} renamed
    lset statements $flop $renamed
    set note "$name renamed [instance_name $renamed]"
  }
}

set channel [open $faulty w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "scan fault: $note"
