# Hold buffers of a layout database, by endpoint class
#
# Reads the database HOLD_DATABASE and counts its hold buffers (cells named
# holdN by the repair), all of them and those not named in HOLD_PREVIOUS (the
# names that the run on the stage before wrote to its HOLD_NAMES_OUT), by
# class, into HOLD_REPORT under the heading HOLD_LABEL:
#
#   input port     the chain starts at an input port, perhaps behind port
#                  buffers or repeaters (by port prefix)
#   output port    the chain ends at an output port (by port prefix)
#   macro pin      the chain ends at a macro's input (by pin name)
#   register       the chain starts and ends at standard cells (by the
#                  endpoint pin: D, SI, clock-gate enable)
#
# A chain is a run of hold buffers between one driver and its loads. The
# script fails when a database holds no hold buffer at all, or when a chain
# has no driver or no load, so that a count of zero is never read from a
# database that it could not trace.

set channel [open $::env(HOLD_REPORT) a]

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# Port buffers and repair's repeaters, which the walk back passes through
proc is_repeater {inst} {
  regexp {^(BUF|INV)x} [[$inst getMaster] getName]
}

# The driver of a net: {port NAME} or {pin INST PIN}
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# Walk back through hold buffers and repeaters to the chain's driver
proc chain_driver {inst} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return {}
    }
    set driver [net_driver $input]
    if {[lindex $driver 0] eq "pin" && ([is_hold [lindex $driver 1]] || [is_repeater [lindex $driver 1]])} {
      set inst [lindex $driver 1]
      continue
    }
    return $driver
  }
}

# Loads reached through hold buffers: {port NAME} or {pin INST PIN}
proc chain_loads {inst {seen {}}} {
  set loads {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend loads {*}[chain_loads $load]
      } else {
        lappend loads [list pin $load [[$iterm getMTerm] getName]]
      }
    }
  }
  return $loads
}

proc port_group {name} {
  regsub {\[.*$} $name {} base
  regsub {_.*$} $base {_} prefix
  return $prefix
}

proc classify {inst} {
  set driver [chain_driver $inst]
  set loads [chain_loads $inst]
  if {![llength $driver] || ![llength $loads]} {
    error "hold buffer [$inst getName] has no driver or no load"
  }
  if {[lindex $driver 0] eq "port"} {
    return [list "input port" [port_group [lindex $driver 1]]]
  }
  foreach load $loads {
    if {[lindex $load 0] eq "port"} {
      return [list "output port" [port_group [lindex $load 1]]]
    }
  }
  foreach load $loads {
    lassign $load kind load_inst pin
    if {[[$load_inst getMaster] isBlock]} {
      regsub {[0-9]+$} $pin {} pin
      return [list "macro pin" $pin]
    }
  }
  set pins [lsort -unique [lmap load $loads { lindex $load 2 }]]
  set from [lindex $driver 1]
  set from_kind [expr {[[$from getMaster] isBlock] ? "from macro" : "from cell"}]
  return [list "register" "$from_kind to [join $pins /]"]
}

set previous {}
if {[info exists ::env(HOLD_PREVIOUS)] && $::env(HOLD_PREVIOUS) ne ""} {
  set names_channel [open $::env(HOLD_PREVIOUS)]
  foreach name [split [read $names_channel] "\n"] {
    if {$name ne ""} {
      dict set previous $name 1
    }
  }
  close $names_channel
}
set label $::env(HOLD_LABEL)
set path $::env(HOLD_DATABASE)
read_db $path
set block [ord::get_db_block]
set counts {}
set new_counts {}
set names {}
set total 0
set new_total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set name [$inst getName]
  lappend names $name
  lassign [classify $inst] class detail
  dict incr counts [list $class $detail]
  incr total
  if {![dict exists $previous $name]} {
    dict incr new_counts [list $class $detail]
    incr new_total
  }
}
if {!$total} {
  error "$label: no hold buffer found in $path"
}
puts $channel "== $label: $total hold buffers, $new_total new"
foreach {title table} [list "all" $counts "new" $new_counts] {
  set by_class {}
  dict for {key count} $table {
    dict incr by_class [lindex $key 0] $count
  }
  foreach class {"input port" "output port" "macro pin" "register"} {
    set count [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]
    puts $channel [format "  %-4s %-12s %5d" $title $class $count]
    foreach key [lsort [dict keys $table]] {
      if {[lindex $key 0] eq $class} {
        puts $channel [format "         %-34s %5d" [lindex $key 1] [dict get $table $key]]
      }
    }
  }
}
close $channel
set names_channel [open $::env(HOLD_NAMES_OUT) w]
puts $names_channel [join $names "\n"]
close $names_channel
