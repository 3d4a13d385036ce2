# Hold misses of a layout without its hold buffers, by endpoint class
#
# Reads the database HOLD_DATABASE, takes out its hold buffers (cells named
# holdN by the repair), estimates the wires from the placement and times
# hold against the SDC HOLD_SDC, read again against the built tree, at the
# corners HOLD_CORNERS: "slow", "fast" or "slow fast" in one session, each
# with its own libraries. Every endpoint under HOLD_MARGIN_PS of hold slack
# is counted by class, with the worst slack of the class, into HOLD_REPORT
# under the heading HOLD_LABEL. The run fails on a database without hold
# buffers, since there would be nothing to compare.
#
# Classes: input port (by prefix), output port (by prefix), macro pin (by
# pin), register (by the endpoint's pin name: D, SI, ENA of a clock gate).

set corners $::env(HOLD_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set files [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
  foreach library $files {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}
read_db $::env(HOLD_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
if {![llength $hold_buffers]} {
  error "no hold buffer in $::env(HOLD_DATABASE)"
}
remove_buffers {*}[get_cells $hold_buffers]
puts "Took out [llength $hold_buffers] hold buffers"

# Wires first, since the SDC measures the tree's mean arrival as it is read
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [get_clocks {clk_core clk_ring}]

proc port_group {name} {
  regsub {\[.*$} $name {} base
  regsub {_.*$} $base {_} prefix
  return $prefix
}

set margin $::env(HOLD_MARGIN_PS)
set counts {}
set worst {}
set total 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $margin] {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set slack [get_property $end slack]
  if {[get_property $start_pin is_port]} {
    set key [list "input port" [port_group [get_full_name $start_pin]]]
  } elseif {[get_property $end_pin is_port]} {
    set key [list "output port" [port_group [get_full_name $end_pin]]]
  } elseif {[[[sta::sta_to_db_inst [$end_pin instance]] getMaster] isBlock]} {
    regsub {\[[0-9]+\]$} [get_property [get_property $end_pin liberty_port] name] {} pin
    set key [list "macro pin" $pin]
  } else {
    set key [list "register" [get_property [get_property $end_pin liberty_port] name]]
  }
  dict incr counts $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  incr total
}

set channel [open $::env(HOLD_REPORT) a]
puts $channel "== $::env(HOLD_LABEL): $total endpoints under $margin ps of hold slack without the [llength $hold_buffers] hold buffers"
foreach key [lsort [dict keys $counts]] {
  puts $channel [format "  %-12s %-14s %5d   worst %7.1f ps" {*}$key [dict get $counts $key] [dict get $worst $key]]
}
close $channel
