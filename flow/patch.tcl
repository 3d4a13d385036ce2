# Metal-only patch on the routed base: connections to spare cells, then
# routing of the changed nets, written as the fill stage of the patch variant

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATCH_START)/6_final.odb
read_sdc $::env(PATCH_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Places and masters before the edits, to prove that none changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Edits
# A used spare and its tie net lose dont_touch, because the database
# refuses to reconnect a dont_touch cell.
set touched {}
set channel [open $::env(PATCH_EDITS)]
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} {
        error "patch net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    connect {
      lassign $fields - inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "patch names no cell $inst_name"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "patch names no net $net_name"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin_name"
      }
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend touched $old
        $iterm disconnect
      }
      $iterm connect $net
      lappend touched $net
    }
    default {
      error "cannot read the patch line '$line'"
    }
  }
}
close $channel

# Wires of the changed nets
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Patch touched $rerouted nets"
global_route -end_incremental

# Timing with spare buffers
# On a path that misses the margin on the global route's estimate, the
# stage with the widest fanout keeps the path's own load, and its other loads
# move behind the free spare buffer nearest to its driver. A spare is free
# while its input is on its group's tie net and its output is open.
proc free_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {[[$inst findITerm Y] getNet] eq "NULL" && $input ne "NULL" && [string match spare_* [$input getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc split_load {block net keep} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [[$driver getInst] getLocation] x y
  set best ""
  foreach inst [free_buffers $block] {
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  # a buffer farther than a group's reach costs more than it saves
  if {$best eq "" || $best_distance > 20 * [$block getDbUnitsPerMicron]} {
    return 0
  }
  set output [odb::dbNet_create $block "eco_split_[$net getName]"]
  $best setDoNotTouch 0
  set input [$best findITerm A]
  [$input getNet] setDoNotTouch 0
  $input disconnect
  $input connect $net
  [$best findITerm Y] connect $output
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $keep && $iterm ne $input} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  puts "Split [$net getName] behind [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
  return 1
}

set margin [sta::time_ui_sta $::env(PATCH_SETUP_MARGIN)]
set split {}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -global_routing
  set ends [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin]
  set edits 0
  global_route -start_incremental
  foreach end $ends {
    set pins [lreverse [[$end path] pins]]
    set best ""
    set best_fanout 3
    for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      if {[sta::pin_direction $pin] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [string match *dbBTerm* $iterm]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $split [$net getName]] >= 0} {
        continue
      }
      # only the patch's own nets, whose loads are all spares or new
      if {![string match spare_* [[$iterm getInst] getName]]} {
        continue
      }
      set fanout [expr {[llength [$net getITerms]] - 1}]
      if {$fanout > $best_fanout} {
        set best $net
        set best_fanout $fanout
        set best_keep [sta::sta_to_db_pin [lindex $pins [expr {$index + 1}]]]
      }
    }
    if {$best ne ""} {
      lappend split [$best getName]
      incr edits [split_load $block $best $best_keep]
    }
  }
  global_route -end_incremental
  puts "Spare buffer round $round: [llength $ends] ends under the margin, $edits loads split"
  if {!$edits} {
    break
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers} {
  error "patch route left $markers violations"
}

# Antennas can't be repaired without a cell, so a fault stops the stage
set antennas [check_antennas]
if {$antennas} {
  error "patch route left $antennas antenna violations"
}

# No cell added, removed, moved or resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the patch added the cell $name"
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $before $name]} {
    error "the patch changed the cell $name"
  }
  dict unset before $name
}
if {[dict size $before]} {
  error "the patch removed [dict size $before] cells"
}

# Timing on the flow's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_patch.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set report $::env(REPORTS_DIR)/6_0_patch.rpt
file delete $report
foreach command {
  {report_worst_slack -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 5 -format end}
  {report_checks -path_delay min -group_path_count 5 -format end}
} {
  tee -file $report -append $command
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
