# Pin table of the integration notes, from the hand-off LEF and the port
# budgets of both modes' constraints
# Usage: tclsh scripts/pin_table.tcl BLOCK.lef func.sdc shift.sdc TABLE.rst [MAKE_COMMAND]

proc fail {message} {
  puts stderr "pin_table: $message"
  exit 1
}

lassign $argv lef_path func_sdc shift_sdc table_path make_command
if {$table_path eq "" || [llength $argv] > 5} {
  fail "usage: pin_table.tcl BLOCK.lef func.sdc shift.sdc TABLE.rst \[MAKE_COMMAND\]"
}

# Pins of the abstract: direction, layer and the centre of the first shape
# The MACRO's name is not read, so a derivative's LEF reads the same way.
proc add_pin {name body} {
  global pins die_width die_height lef_path
  if {[regexp {USE\s+(POWER|GROUND)} $body]} {
    return
  }
  if {![regexp {DIRECTION\s+(\w+)} $body -> direction]
      || ![regexp {LAYER\s+(\w+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $body -> layer x0 y0 x1 y1]} {
    fail "pin $name in $lef_path has no direction or no shape"
  }
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set edges [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  set along [expr {$side in {west east} ? $y : $x}]
  dict set pins $name [dict create direction [string tolower $direction] layer $layer side $side along $along]
}

if {[catch {open $lef_path} channel]} {
  fail "cannot read $lef_path"
}
set lef [read $channel]
close $channel
if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $lef -> die_width die_height]} {
  fail "$lef_path has no SIZE"
}
set pins [dict create]
set name ""
foreach line [split $lef "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    set body ""
  } elseif {$name ne "" && [string trim $line] eq "END $name"} {
    add_pin $name $body
    set name ""
  } elseif {$name ne ""} {
    append body $line "\n"
  }
}
if {[dict size $pins] == 0} {
  fail "no signal pins in $lef_path"
}

# Budgets
# Each mode's SDC runs in an interpreter of its own, in which the SDC
# commands only record what they are given. A command that has no recorder
# stops the script, so nothing in the constraints is skipped unseen.
proc sdc_pattern {pattern} {
  return [string map {[ \\[ ] \\] ? \\?} $pattern]
}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob [dict keys $::pins] [sdc_pattern $pattern]]
    if {![llength $matched]} {
      fail "get_ports $pattern matches no pin of the LEF"
    }
    lappend found {*}$matched
  }
  return $found
}

# The reference pin is left out: after the tree it only says which register
# stands for the clock's mean arrival.
proc record_delay {mode kind args} {
  set clock ""
  set side ""
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { incr i }
      -max - -min { set side [string range $word 1 end] }
      -add_delay {}
      default { lappend values $word }
    }
  }
  if {$clock eq "" || $side eq "" || [llength $values] != 2} {
    fail "$mode: cannot read $kind $args"
  }
  lassign $values delay ports
  foreach port $ports {
    dict set ::budgets $mode $port clock $clock
    dict set ::budgets $mode $port $side $delay
  }
}

proc identity {value} {
  return $value
}

proc ignore {args} {}

proc read_budgets {mode path} {
  set sdc [interp create]
  $sdc alias get_ports ports_matching
  $sdc alias get_clocks identity
  $sdc alias get_lib_cells identity
  $sdc alias create_clock record_clock $mode
  foreach command {set_clock_uncertainty set_propagated_clock set_case_analysis
                   set_timing_derate set_max_delay set_false_path} {
    $sdc alias $command ignore
  }
  $sdc alias set_input_delay record_delay $mode set_input_delay
  $sdc alias set_output_delay record_delay $mode set_output_delay
  $sdc alias set_load record_load $mode
  $sdc alias set_driving_cell record_driver $mode
  if {[catch {$sdc eval [list source $path]} message]} {
    fail "$mode: $path: $message"
  }
  interp delete $sdc
}

proc record_clock {mode args} {
  set period ""
  set sources {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -name - -waveform { incr i }
      -period { set period [lindex $args [incr i]] }
      default { lappend sources {*}[lindex $args $i] }
    }
  }
  foreach port $sources {
    dict set ::budgets $mode $port [dict create clock "" period $period]
  }
}

proc record_load {mode load ports} {
  foreach port $ports {
    dict set ::environment $mode $port "$load fF"
  }
}

proc record_driver {mode args} {
  set cell [lindex $args [expr {[lsearch -exact $args -lib_cell] + 1}]]
  foreach port [lindex $args end] {
    dict set ::environment $mode $port $cell
  }
}

set budgets [dict create]
set environment [dict create]
read_budgets func $func_sdc
read_budgets shift $shift_sdc

proc budget {mode pin} {
  if {![dict exists $::budgets $mode $pin]} {
    return [list "" ""]
  }
  set entry [dict get $::budgets $mode $pin]
  if {[dict exists $entry period]} {
    return [list "period [format %g [dict get $entry period]]" ""]
  }
  foreach side {max min} {
    if {![dict exists $entry $side]} {
      fail "$mode: $pin has no -$side delay"
    }
  }
  set delays "[format %g [dict get $entry max]] / [format %g [dict get $entry min]]"
  return [list $delays [dict get $entry clock]]
}

# Rows
# Bits of one bus go into one row while they follow each other on one edge
# and layer at an even pitch, with the same budgets.
proc bus_of {pin} {
  if {[regexp {^(.*)\[(\d+)\]$} $pin -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $pin ""]
}

proc row_key {pin} {
  set fields [dict get $::pins $pin]
  set key [list [lindex [bus_of $pin] 0] [dict get $fields direction] [dict get $fields side] [dict get $fields layer]]
  foreach mode {func shift} {
    lappend key {*}[budget $mode $pin]
    lappend key [expr {[dict exists $::environment $mode $pin] ? [dict get $::environment $mode $pin] : ""}]
  }
  return $key
}

set ordered [lsort -command {apply {{a b} {
  lassign [bus_of $a] bus_a bit_a
  lassign [bus_of $b] bus_b bit_b
  if {$bus_a ne $bus_b} { return [string compare $bus_a $bus_b] }
  return [expr {$bit_a - $bit_b}]
}}} [dict keys $pins]]

set rows {}
set row {}
set pitch ""
foreach pin $ordered {
  if {[llength $row]} {
    set last [lindex $row end]
    set step [expr {abs([dict get $pins $pin along] - [dict get $pins $last along])}]
    lassign [bus_of $pin] bus bit
    lassign [bus_of $last] last_bus last_bit
    set follows [expr {$bit ne "" && $bus eq $last_bus && $bit == $last_bit + 1}]
    set even [expr {$pitch eq "" || abs($step - $pitch) < 0.25 * $pitch}]
    if {$follows && $even && [row_key $pin] eq [row_key $last]} {
      lappend row $pin
      set pitch $step
      continue
    }
    lappend rows $row
  }
  set row [list $pin]
  set pitch ""
}
lappend rows $row

# Edges in the order west, north, east, south, the side edges from the top
# down and the others from the left
proc row_order {row} {
  set fields [dict get $::pins [lindex $row 0]]
  set rank [lsearch {west north east south} [dict get $fields side]]
  set along [dict get $fields along]
  return [list $rank [expr {[dict get $fields side] in {west east} ? -$along : $along}]]
}
set rows [lsort -command {apply {{a b} {
  lassign [row_order $a] rank_a along_a
  lassign [row_order $b] rank_b along_b
  if {$rank_a != $rank_b} { return [expr {$rank_a - $rank_b}] }
  return [expr {$along_a < $along_b ? -1 : $along_a > $along_b}]
}}} $rows]

proc row_name {row} {
  lassign [bus_of [lindex $row 0]] bus first
  if {[llength $row] == 1} {
    return [lindex $row 0]
  }
  return "$bus\[[lindex [bus_of [lindex $row end]] 1]:$first\]"
}

proc position {row} {
  set fields [dict get $::pins [lindex $row 0]]
  set axis [expr {[dict get $fields side] in {west east} ? "y" : "x"}]
  set first [dict get $fields along]
  if {[llength $row] == 1} {
    return [format "%s %.2f" $axis $first]
  }
  set last [dict get $::pins [lindex $row end] along]
  set pitch [expr {abs($last - $first) / ([llength $row] - 1)}]
  return [format "%s %.2f (bit %s) to %.2f (bit %s), pitch %.2f" $axis $first \
    [lindex [bus_of [lindex $row 0]] 1] $last [lindex [bus_of [lindex $row end]] 1] $pitch]
}

# Table
set lines {}
# The 2:1 block's tables keep their header, and a table made by another
# make command names that command in its first line.
if {$make_command eq ""} {
  lappend lines ".. Generated by scripts/pin_table.tcl from the hand-off LEF, func.sdc and"
  lappend lines ".. shift.sdc (make pin_table). Edit the generator or the constraints, not this file."
} else {
  lappend lines ".. Generated by $make_command from the hand-off LEF, func.sdc and"
  lappend lines ".. shift.sdc (scripts/pin_table.tcl). Edit the generator or the constraints, not this file."
}
lappend lines ""
lappend lines ".. list-table::"
lappend lines "   :header-rows: 1"
lappend lines ""
set header {Pins Direction Side Layer {Position (um)} {func budget, max / min (ps)} {shift budget, max / min (ps)}
            {Against} {Driver or load}}
foreach cell $header {
  lappend lines [expr {$cell eq [lindex $header 0] ? "   * - $cell" : "     - $cell"}]
}
foreach row $rows {
  set pin [lindex $row 0]
  set fields [dict get $pins $pin]
  lassign [budget func $pin] func_budget func_clock
  lassign [budget shift $pin] shift_budget shift_clock
  if {$func_clock ne $shift_clock && $func_clock ne "" && $shift_clock ne ""} {
    fail "$pin is timed against $func_clock in func and $shift_clock in shift"
  }
  set against [expr {$func_clock ne "" ? $func_clock : $shift_clock}]
  set environment_cell ""
  foreach mode {func shift} {
    if {$environment_cell eq "" && [dict exists $environment $mode $pin]} {
      set environment_cell [dict get $environment $mode $pin]
    }
  }
  set cells [list "``[row_name $row]``" [dict get $fields direction] [dict get $fields side] \
    [dict get $fields layer] [position $row] $func_budget $shift_budget \
    [expr {$against eq "" ? "" : "``$against``"}] [expr {$environment_cell eq "" ? "" : "``$environment_cell``"}]]
  set first 1
  foreach cell $cells {
    set text [expr {$cell eq "" ? "" : " $cell"}]
    lappend lines [expr {$first ? "   * -$text" : "     -$text"}]
    set first 0
  }
}

set channel [open $table_path w]
puts $channel [join $lines "\n"]
close $channel
puts "pin_table: [llength $rows] rows for [dict size $pins] pins written to $table_path"
