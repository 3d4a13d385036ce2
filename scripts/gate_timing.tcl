# Clock gates and gated macro clocks, one corner a session
#
# Reads GATE_DATABASE with the libraries of GATE_CORNER (slow or fast), the
# parasitics GATE_SPEF and the SDC GATE_SDC against the built tree, as the
# sign-off times one corner, and writes GATE_REPORT. For every clock gate it
# gives the clock arrival and the setup and hold slack at the enable. For
# every macro it gives the clock arrival at each clock pin, at the gate in
# front of it and, as the mean, at the registers of its unit, the worst setup
# and hold slack at its inputs, and the worst setup slack from its read data.
# For each table it adds the worst setup slack of the update loop's write
# register.

set corner $::env(GATE_CORNER)
foreach library [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
  read_liberty $library
}
read_db $::env(GATE_DATABASE)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [get_clocks {clk_core clk_ring}]
set block [ord::get_db_block]

# Worst slack of the paths to or from the pins, or fail
proc worst {side direction pins} {
  set slack ""
  foreach path [find_timing_paths $direction $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "no $side path $direction [get_full_name [lindex $pins 0]] and the rest"
  }
  return [format %.1f $slack]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Clock gate that drives a pin, through buffers and inverters
proc gate_of {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

proc pin_of {cell name} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
  if {$pin eq ""} {
    error "[get_full_name $cell] has no pin $name"
  }
  return $pin
}

set report [open $::env(GATE_REPORT) w]
puts $report "# corner $corner, slack and arrival in ps"

# Clock gates
puts $report "\ngate\tclock_arrival\tenable_setup\tenable_hold"
set gates 0
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [get_cells -filter "ref_name =~ ICG*"]] {
  set enable [pin_of $cell ENA]
  puts $report [join [list [get_full_name $cell] [format %.1f [arrival [pin_of $cell CLK]]] \
    [worst max -to $enable] [worst min -to $enable]] \t]
  incr gates
}
if {!$gates} {
  error "no clock gate found"
}

# Macros
puts $report "\nmacro\tclock_pin\tpin_arrival\tgate\tgate_arrival\tunit_registers\tregister_arrival\tinput_setup\tinput_hold\tread_setup"
set registers [all_registers -edge_triggered -cells]
set macros 0
foreach cell [get_cells -filter "ref_name =~ fakeregfile*"] {
  set name [get_full_name $cell]
  set unit [join [lrange [split $name .] 0 end-2] .].
  set arrivals {}
  foreach register $registers {
    if {[string first $unit [get_full_name $register]] == 0 &&
        ![string match fakeregfile* [get_property $register ref_name]]} {
      lappend arrivals [arrival [pin_of $register CLK]]
    }
  }
  if {![llength $arrivals]} {
    error "no registers found beside $name in $unit"
  }
  set register_arrival [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    if {[string match rdata_out* $pin_name]} {
      lappend outputs $pin
    } elseif {[get_property $pin direction] eq "input" && ![string match *clk $pin_name]} {
      lappend inputs $pin
    }
  }
  set input_setup [worst max -to $inputs]
  set input_hold [worst min -to $inputs]
  set read_setup [worst max -from $outputs]
  foreach clock_pin {rclk wclk} {
    set pin [pin_of $cell $clock_pin]
    set gate [gate_of $pin]
    set gate_name none
    set gate_arrival -
    if {$gate ne ""} {
      set gate_name [get_full_name $gate]
      set gate_arrival [format %.1f [arrival [pin_of $gate CLK]]]
    }
    puts $report [join [list $name $clock_pin [format %.1f [arrival $pin]] \
      $gate_name $gate_arrival [llength $arrivals] $register_arrival $input_setup $input_hold $read_setup] \t]
  }
  incr macros
}
if {$macros != 5} {
  error "found $macros macros, not 5"
}

# Update loop of each table: the write register's data
puts $report "\ntable\twrite_register_setup"
set loops 0
foreach cell [get_cells -filter "ref_name =~ fakeregfile_128x64*"] {
  # the 512-symbol derivative's delay line has the tables' master
  if {[string match u_delay.* [get_full_name $cell]]} {
    continue
  }
  set unit [join [lrange [split [get_full_name $cell] .] 0 end-2] .]
  set pins {}
  foreach register $registers {
    if {[string first $unit.write_entry [get_full_name $register]] == 0} {
      lappend pins [pin_of $register D]
    }
  }
  if {[llength $pins] != 16} {
    error "$unit has [llength $pins] write register bits, not 16"
  }
  puts $report [join [list $unit [worst max -to $pins]] \t]
  incr loops
}
if {$loops != 4} {
  error "found $loops tables, not 4"
}
close $report
puts "gate_timing: $gates gates and $macros macros at $corner in $::env(GATE_REPORT)"
