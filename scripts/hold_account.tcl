# Hold slack at the ends of the hold buffers, one corner a session
#
# Reads HOLD_DATABASE with the libraries of HOLD_CORNER (slow or fast), the
# parasitics HOLD_SPEF and the SDC HOLD_SDC against the built tree, as the
# sign-off times one corner. Every register pin or output port that a chain
# of hold buffers feeds is an end, and each end's hold slack is written to
# HOLD_REPORT with its class (the chain's driver: input port or register)
# the number of buffers on its way, and the slack less the early delay
# from the first buffer's input to the end, which is about what the end
# would have without the chain.

set corner $::env(HOLD_CORNER)
foreach library [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
  read_liberty $library
}
read_db $::env(HOLD_DATABASE)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [get_clocks {clk_core clk_ring}]
set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV)x} [[$inst getMaster] getName]
}

# Driver of the chain, through hold buffers and repeaters
proc chain_source {inst} {
  while {1} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      error "[$inst getName] has no input net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "input port"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$net getName] has no driver"
    }
    if {![is_hold $driver] && ![is_repeater $driver]} {
      return "register"
    }
    set inst $driver
  }
}

# Ends of a chain's last buffers, each with the buffers on its way
proc chain_ends {inst depth} {
  set ends {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list [get_ports [$bterm getName]] $depth]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend ends {*}[chain_ends $load [expr {$depth + 1}]]
      } else {
        lappend ends [list [get_pins [$load getName]/[[$iterm getMTerm] getName]] $depth]
      }
    }
  }
  return $ends
}

# First buffers of every chain
set heads {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set first 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [is_hold [$driver getInst]]} {
          set first 0
        }
      }
    }
  }
  if {$first} {
    lappend heads $inst
  }
}

set channel [open $::env(HOLD_REPORT) w]
puts $channel "# corner $corner: end, class, hold buffers on its way, hold slack, slack without the chain (ps)"
set ends 0
foreach head $heads {
  set class [chain_source $head]
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set head_input [get_pins [$head getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach entry [chain_ends $head 1] {
    lassign $entry pin buffers
    set slack [get_property $pin slack_min]
    set arrival [get_property $pin arrival_min]
    set start [get_property $head_input arrival_min]
    foreach value [list $slack $arrival $start] {
      if {$value eq "" || ![string is double $value]} {
        error "no early arrival or hold slack at [get_full_name $pin]"
      }
    }
    puts $channel [format "%s\t%s\t%d\t%.1f\t%.1f" [get_full_name $pin] $class $buffers $slack \
      [expr {$slack - ($arrival - $start)}]]
    incr ends
  }
}
close $channel
if {!$ends} {
  error "no hold buffer end in $::env(HOLD_DATABASE)"
}
puts "Hold ends: $ends, written to $::env(HOLD_REPORT)"
