# Setup and hold paths of a routed layout, one corner and mode a session
#
# Reads CLOSURE_DATABASE with the libraries of CLOSURE_CORNER (slow or fast),
# the parasitics CLOSURE_SPEF and the flattened SDC CLOSURE_SDC against the
# built tree, as the sign-off times one corner, and writes the worst path to
# every endpoint whose slack lies under CLOSURE_SETUP_PS (setup) or
# CLOSURE_HOLD_PS (hold), in full with input pins, to CLOSURE_REPORT.setup
# and CLOSURE_REPORT.hold. scripts/closure_summary.py reads them.

set corner $::env(CLOSURE_CORNER)
foreach library [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
  read_liberty $library
}
read_db $::env(CLOSURE_DATABASE)
read_spef $::env(CLOSURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOSURE_SDC)
set_propagated_clock [get_clocks {clk_core clk_ring}]
set_cmd_units -time ps -capacitance fF

foreach {side check limit} [list max setup $::env(CLOSURE_SETUP_PS) min hold $::env(CLOSURE_HOLD_PS)] {
  set file $::env(CLOSURE_REPORT).$check
  # A header the summary checks, so that a report of other units or of
  # another check is refused
  set channel [open $file w]
  puts $channel "# closure map: $check, corner $corner, times in ps, paths under $limit ps"
  puts $channel "# database $::env(CLOSURE_DATABASE)"
  puts $channel "# parasitics $::env(CLOSURE_SPEF)"
  puts $channel "# constraints $::env(CLOSURE_SDC)"
  close $channel
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -fields {input_pins} -digits 1 -format full >> $file
  set ends [llength [find_timing_paths -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit]]
  set channel [open $file a]
  puts $channel "# endpoints under the limit: $ends"
  close $channel
  puts "Closure map: $ends $check endpoints under $limit ps at $corner, written to $file"
}
