# Figures of a placed layout by which floorplans are compared: setup slack at
# SS on placement parasitics, and a trial global route's overflow and wire
# length
#
# Reads FIGURES_DATABASE and FIGURES_SDC and writes FIGURES_REPORT; the
# route's overflow and wire length are in the session's log.

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(FIGURES_DATABASE)
read_sdc $::env(FIGURES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cmd_units -time ps

# Setup at SS with ideal clocks
estimate_parasitics -placement
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0]]

# The floorplan's long reaches: the mailbox to each lane, and the delay
# line's window to each lane
set reaches {}
foreach from {u_mailbox u_delay} {
  foreach lane {0 1 2 3} {
    set paths [find_timing_paths -path_delay max -from [get_cells -quiet ${from}.*] \
      -to [get_cells -quiet u_lane?${lane}?.*] -group_path_count 1]
    set slack [expr { [llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none" }]
    lappend reaches [list $from $lane $slack]
  }
}

# The west edge's reaches, where FIGURES_WEST is set: the fir_ inputs to
# their pin registers, and the sample and symbol registers to the lanes and
# the delay line
proc worst_slack { paths } {
  return [expr { [llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none" }]
}
set west {}
if { [info exists ::env(FIGURES_WEST)] } {
  lappend west [list "fir_rx_* to pin registers" \
    [worst_slack [find_timing_paths -path_delay max -from [get_ports fir_rx_*] -group_path_count 1]]]
  lappend west [list "fir_tx_* to pin registers" \
    [worst_slack [find_timing_paths -path_delay max -from [get_ports fir_tx_*] -group_path_count 1]]]
  foreach lane {0 1 2 3} {
    lappend west [list "rx_sample to lane $lane" [worst_slack [find_timing_paths -path_delay max \
      -from [get_cells -quiet rx_sample*] -to [get_cells -quiet u_lane?${lane}?.*] -group_path_count 1]]]
  }
  lappend west [list "tx_sym to the delay line" [worst_slack [find_timing_paths -path_delay max \
    -from [get_cells -quiet tx_sym*] -to [get_cells -quiet u_delay.*] -group_path_count 1]]]
}

# Trial global route with the flow's layers and capacity cuts
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.15
set stem [file rootname $::env(FIGURES_REPORT)]
global_route -allow_congestion -congestion_report_file ${stem}_congestion.rpt -verbose

set channel [open $::env(FIGURES_REPORT) w]
puts $channel [format "worst setup slack at SS       %8.1f ps" [sta::time_sta_ui $worst]]
puts $channel [format "total negative slack at SS    %8.1f ps" [sta::time_sta_ui $total]]
puts $channel [format "failing setup endpoints       %8d" $failing]
foreach reach $reaches {
  lassign $reach from lane slack
  puts $channel [format "worst slack %-9s to lane %d   %8s ps" $from $lane \
    [expr { [string is double $slack] ? [format %.1f $slack] : $slack }]]
}
foreach reach $west {
  puts $channel [format "worst slack %-27s %8s ps" {*}$reach]
}
close $channel

