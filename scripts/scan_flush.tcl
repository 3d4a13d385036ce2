# Scan flush of a gate netlist: chains traced from the netlist, then shifted
# through in simulation
# Usage: tclsh scripts/scan_flush.tcl NETLIST.v WORK_DIR
# SIMULATION holds the simulator's command line for the testbench, to which
# the netlist and the include folder are added.

proc fail {message} {
  puts "SCAN FLUSH FAIL: $message"
  exit 1
}

lassign $argv netlist work
if {$work eq ""} {
  fail "usage: scan_flush.tcl NETLIST.v WORK_DIR"
}
if {![info exists ::env(SIMULATION)] || $::env(SIMULATION) eq ""} {
  fail "SIMULATION is not set"
}
if {[catch {open $netlist} channel]} {
  fail "cannot read $netlist"
}
set text [read $channel]
close $channel

# Netlist
# Escaped names end at a space, which is dropped with the rest of the padding.
set driver [dict create]
set masters [dict create]
set pins [dict create]
set outputs {}
foreach statement [split $text ";"] {
  set statement [string trim [regsub -all {\s+} $statement " "]]
  if {[regexp {^(?:module .*\) )?(input|output) (\[(\d+):(\d+)\] )?(.+)$} $statement -> direction range high low names]} {
    foreach name [split $names ","] {
      set name [string trim $name]
      set bits [list $name]
      if {$range ne ""} {
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend bits "$name\[$bit\]"
        }
      }
      foreach bit $bits {
        if {$direction eq "input"} {
          dict set driver $bit [list port $bit]
        } else {
          lappend outputs $bit
        }
      }
    }
  } elseif {[regexp {^assign (.+?) = (.+)$} $statement -> left right]} {
    dict set driver [string trim $left] [list assign [string trim $right]]
  } elseif {[regexp {^(\S+) (\\\S+|\S+) \((.*)\)$} $statement -> master instance connections]} {
    dict set masters $instance $master
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      set net [string trim $net]
      if {$net eq "" || [string match "\{*" $net]} {
        continue
      }
      dict set pins $instance $pin $net
      if {$pin in {Y QN Q GCLK CON SN H L}} {
        dict set driver $net [list cell $instance $pin]
      }
    }
  }
}

set flops [dict keys [dict filter $masters value SDF*]]
if {[llength $flops] == 0} {
  fail "no scan flops in $netlist"
}

proc pin_net {instance pin} {
  if {![dict exists $::pins $instance $pin]} {
    return ""
  }
  return [dict get $::pins $instance $pin]
}

# Spare flops
# They are on no chain. Each must have CLK, D, SE and SI on a tie cell's
# output and QN open, or it is in use under a spare's name. An escaped name
# keeps its backslash here.
# A metal-only patch puts some spares to use; USED_SPARES names a file that
# lists them, and those are functional flops like any other.
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  if {[catch {open $::env(USED_SPARES)} channel]} {
    fail "cannot read $::env(USED_SPARES)"
  }
  set used_spares [split [string trim [read $channel]] \n]
  close $channel
}
set spare_flops {}
set functional {}
set untied {}
set used_flops 0
foreach flop $flops {
  set bare [string trimleft $flop "\\"]
  if {![string match spare_* $bare] || $bare in $used_spares} {
    lappend functional $flop
    if {[string match spare_* $bare]} {
      incr used_flops
    }
    continue
  }
  lappend spare_flops $flop
  foreach pin {CLK D SE SI} {
    set net [pin_net $flop $pin]
    set source [expr {[dict exists $driver $net] ? [dict get $driver $net] : ""}]
    if {[lindex $source 0] ne "cell" || ![string match TIE* [dict get $masters [lindex $source 1]]]} {
      lappend untied "$flop/$pin"
    }
  }
  if {[pin_net $flop QN] ne ""} {
    lappend untied "$flop/QN"
  }
}
if {[llength $untied] > 0} {
  set listed [join [lrange $untied 0 3] ", "]
  if {[llength $untied] > 4} {
    append listed " and [expr {[llength $untied] - 4}] more"
  }
  fail "spare flops not tied off at $listed"
}
puts "[llength $spare_flops] spare flops off the chains, all tied off, and $used_flops in use by the patch"
set flops $functional

# Clock port of a flop, through the tree's buffers and the clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {![dict exists $::driver $net]} {
      return ""
    }
    set source [dict get $::driver $net]
    switch [lindex $source 0] {
      port {
        return [lindex $source 1]
      }
      assign {
        set net [lindex $source 1]
      }
      cell {
        set instance [lindex $source 1]
        set master [dict get $::masters $instance]
        if {[string match ICG* $master]} {
          set net [pin_net $instance CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set net [pin_net $instance A]
        } else {
          return ""
        }
      }
    }
  }
  return ""
}

# Chains
# Each chain is walked back from its scan_out through buffers, inverters and
# flops (QN to SI) until it reaches an input port, which must be its scan_in.
set scan_outputs [lsort -dictionary [lsearch -all -inline -glob $outputs {scan_out\[*\]}]]
set chain_count [llength $scan_outputs]
if {$chain_count == 0} {
  fail "no scan_out ports in $netlist"
}
set on_chain [dict create]
set lengths {}
set inversions {}
set problems {}
puts [format "%-6s %-10s %7s %10s %8s" chain clock flops inverters inverts]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_out\[$chain\]"
  set length 0
  set inverters 0
  set clocks {}
  set start ""
  while {$start eq ""} {
    if {![dict exists $driver $net]} {
      lappend problems "chain $chain: net $net has no driver"
      break
    }
    set source [dict get $driver $net]
    if {[lindex $source 0] eq "port"} {
      set start [lindex $source 1]
      break
    }
    if {[lindex $source 0] eq "assign"} {
      set net [lindex $source 1]
      continue
    }
    lassign $source - instance pin
    set master [dict get $masters $instance]
    if {[string match SDF* $master]} {
      if {[dict exists $on_chain $instance]} {
        lappend problems "chain $chain: $instance comes round again"
        break
      }
      dict set on_chain $instance $chain
      incr length
      lappend clocks [clock_root [pin_net $instance CLK]]
      set net [pin_net $instance SI]
      if {$net eq ""} {
        lappend problems "chain $chain: SI of $instance is open"
        break
      }
    } elseif {[string match INV* $master]} {
      incr inverters
      set net [pin_net $instance A]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $instance A]
    } else {
      lappend problems "chain $chain: $instance ($master) lies on the scan path"
      break
    }
  }
  if {$start ne "" && $start ne "scan_in\[$chain\]"} {
    lappend problems "chain $chain: starts at $start"
  }
  if {$length == 0} {
    lappend problems "chain $chain: no flops"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    lappend problems "chain $chain: flops on clocks {$clocks}"
  }

  # SDFH has only QN, so every flop inverts, and so does every inverter on the path
  set invert [expr {($length + $inverters) % 2}]
  lappend lengths $length
  lappend inversions $invert
  puts [format "%-6d %-10s %7d %10d %8d" $chain [join $clocks ,] $length $inverters $invert]
}

set missing [expr {[llength $flops] - [dict size $on_chain]}]
if {$missing > 0} {
  set names {}
  foreach flop $flops {
    if {![dict exists $on_chain $flop] && [llength $names] < 3} {
      lappend names $flop
    }
  }
  lappend problems "$missing scan flops on no chain, such as [join $names {, }]"
}
puts "[dict size $on_chain] of [llength $flops] scan flops on $chain_count chains"
if {[llength $problems] > 0} {
  fail "chains broken\n  [join $problems "\n  "]"
}

# Simulation
file mkdir $work
set channel [open [file join $work scan_chains.svh] w]
puts $channel "localparam int CHAIN_COUNT = $chain_count;"
puts $channel "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
close $channel

set log [file join $work simulation.log]
set status [catch {exec {*}$::env(SIMULATION) $netlist -I $work >& $log}]
set channel [open $log]
set output [read $channel]
close $channel
foreach line [split $output "\n"] {
  if {[regexp {^\s*\d+\s+\d+|^chain|^ERROR|SCAN FLUSH FAIL} $line]} {
    puts $line
  }
}
if {$status != 0 || ![string match "*SCAN FLUSH PASS*" $output]} {
  fail "simulation, see $log"
}
puts "SCAN FLUSH PASS: $chain_count chains of [join $lengths { }] flops, [llength $spare_flops] spare flops tied off"
