# Slack at every endpoint of a routed layout, one corner and mode a session

proc fail {message} {
  puts "EXTRACTION DELTA FAIL: $message"
  exit 1
}

# Inputs
foreach {name what} {DELTA_DATABASE database DELTA_SDC constraints} {
  if {![file isfile $::env($name)]} {
    fail "no $what $::env($name)"
  }
}
set parasitics $::env(DELTA_PARASITICS)
if {$parasitics ni {flow placement} && ![file isfile $parasitics]} {
  fail "no parasitics $parasitics"
}
set corner $::env(DELTA_CORNER)
if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}

foreach library [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
  read_liberty $library
}
read_db $::env(DELTA_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The flow's own are extracted, written and read back as the ECO stage does
# it, since the layout tool times no extracted wire until read_spef. The
# placement estimate is the one that the repairs before routing time, on a
# database from before routing.
set source signoff
if {$parasitics eq "placement"} {
  set source placement
} elseif {$parasitics eq "flow"} {
  set source flow
  set parasitics [file rootname $::env(DELTA_REPORT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
}
if {$source eq "placement"} {
  set parasitics "placement estimate"
  set unannotated 0
  set partial 0
} else {
  read_spef $parasitics
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation \
      -> unannotated partial]} {
    fail "cannot read the parasitic annotation of $parasitics: $annotation"
  }
}

set ::clock_tree_built 1
read_sdc $::env(DELTA_SDC)
set_propagated_clock [get_clocks {clk_core clk_ring}]
set_cmd_units -time ps -capacitance fF
if {$source eq "placement"} {
  estimate_parasitics -placement
}

# Endpoints, worst first
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set channel [open $::env(DELTA_REPORT) w]
puts $channel "# extraction delta: $check, corner $corner, parasitics $source, times in ps"
puts $channel "# database $::env(DELTA_DATABASE)"
puts $channel "# constraints $::env(DELTA_SDC)"
puts $channel "# parasitics $parasitics"
puts $channel "# unannotated drivers: $unannotated, partially: $partial"
puts $channel [format "# worst slack: %.2f" $worst]
set ends 0
foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  puts $channel [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr ends
}
puts $channel "# endpoints: $ends"
close $channel
puts "Extraction delta: $ends $check endpoints at $corner on $source parasitics, worst [format %.2f $worst] ps"
