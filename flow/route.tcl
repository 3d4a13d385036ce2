# Global route hooks, sourced before and after global_route

# Congestion reports of the first route and of the incremental ones after
# repair; the router writes one only for a route that still overflows.
set congestion_reports [lsearch -all -inline -regexp \
  [glob -nocomplain -directory $::env(REPORTS_DIR) congestion*.rpt] {/congestion(_post_[a-z_]+)?\.rpt$}]

if {![info exists ::routing_layers_set]} {
  # Before global route

  # Routing layers
  # M8 and M9 carry only the supply straps.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set ::routing_layers_set 1

  # Settings of the repair that follows the route
  source_env_var_if_exists LESATH_TOOL_TCL

  # Capacity adjustments
  # M2 shares its tracks with the followpin rails and most pin access, so it
  # gets the largest cut.
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M5 0.20
  set_global_routing_layer_adjustment M6-M7 0.15

  # Reports of an earlier run would read as overflow below.
  file delete {*}$congestion_reports
  return
}

# After global route and its repairs

# Overflow check
# The router can end a route that still overflows without an error, so the
# run stops here instead of in detailed routing.
if {[llength $congestion_reports]} {
  error "Global route overflows, see [join $congestion_reports {, }]"
}

# Antenna repair
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# No signal above M7
set block [ord::get_db_block]
set top_level [[[$block getTech] findLayer M7] getRoutingLevel]
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    incr guides
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      error "[$net getName] has a route guide on [[$guide getLayer] getName]"
    }
  }
}
if {!$guides} {
  error "No route guides in the database to check the top layer on"
}
