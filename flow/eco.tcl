# Timing ECO on the routed database, written as the fill stage of the ECO variant

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics
# The flow's own extraction, so that a clean checkout and a working folder
# repair the same layout alike. The margins below cover its difference to
# the sign-off's extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set report $::env(REPORTS_DIR)/6_0_eco.rpt
file delete $report
foreach command {
  {report_worst_slack -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append $command
}

proc write_result {} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
}

# Hold margin
# The allowance for the chip's flat timing, where hold inside a block reads
# a few picoseconds worse than alone, plus the largest amount by which the
# flow's extraction read hold better than the sign-off's.
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)

# Threshold share
# The fast grade's repair closes by SLVT swaps. Where SLVT passes
# ECO_SLVT_SHARE percent of the cells, the SLVT cells with the most setup
# slack take their LVT twins, a hundred at a time, and a batch after which
# setup misses the margin is taken back.
proc vt_counts {block} {
  set slvt 0
  set total 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name] || ![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

lassign [vt_counts $block] slvt total
set excess [expr {int(ceil($slvt - $::env(ECO_SLVT_SHARE) / 100.0 * $total))}]
puts "SLVT [format %.2f [expr {100.0 * $slvt / $total}]]% of $total cells, $excess over the ECO's share"
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
if {$setup_slack >= [sta::time_ui_sta $::env(SETUP_SLACK_MARGIN)] &&
    $hold_slack >= [sta::time_ui_sta $::env(HOLD_SLACK_MARGIN)] && !$limit_violations && $excess <= 0} {
  puts "No timing to mend: the database goes on unchanged"
  write_result
  exit
}

# Connections and places before the repair
proc net_state {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]
  }]
}
foreach net [$block getNets] {
  set state([$net getName]) [net_state $net]
}
foreach inst [$block getInsts] {
  set master([$inst getName]) [$inst getMaster]
}

remove_fillers
global_route -start_incremental
source_env_var_if_exists LESATH_TOOL_TCL
repair_design_helper
repair_timing_helper

# SLVT cells over the share take their LVT twins
lassign [vt_counts $block] slvt total
set excess [expr {int(ceil($slvt - $::env(ECO_SLVT_SHARE) / 100.0 * $total))}]
if {$excess > 0} {
  set candidates {}
  foreach inst [$block getInsts] {
    set slvt_master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$slvt_master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_SL$} [$slvt_master getName] _ASAP7_75t_L]]
    if {$twin eq "NULL"} {
      continue
    }
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
          set slack $pin_slack
        }
      }
    }
    lappend candidates [list $slack $inst $slvt_master $twin]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  set swapped 0
  set margin [sta::time_ui_sta $::env(SETUP_SLACK_MARGIN)]
  for {set start 0} {$swapped < $excess && $start < [llength $candidates]} {incr start 100} {
    set batch [lrange $candidates $start [expr {$start + 99}]]
    foreach entry $batch {
      [lindex $entry 1] swapMaster [lindex $entry 3]
    }
    if {[sta::worst_slack_cmd max] < $margin} {
      foreach entry $batch {
        [lindex $entry 1] swapMaster [lindex $entry 2]
      }
      puts "A batch of LVT swaps missed the setup margin and was taken back"
      break
    }
    incr swapped [llength $batch]
  }
  lassign [vt_counts $block] slvt total
  puts "$swapped SLVT cells took their LVT twins: SLVT [format %.2f [expr {100.0 * $slvt / $total}]]%"
}

# Unchanged cells held in place
# Only new and resized cells move in legalization, so that the routing of
# the rest stays valid.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" &&
      [info exists master($name)] && $master($name) eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Wires of changed nets
# A net whose pins were added, removed, resized or moved is routed anew.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[info exists state($name)] && $state($name) eq [net_state $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO touched $touched nets"
global_route -end_incremental

# Detailed route
# A route on a patched database can stop with DRT-1231 on untouched nets
# whose pins lost their access points. Every signal wire is then routed
# again from the guides.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "Detailed route stopped ($message), routing every signal net again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# Antennas of rerouted nets
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
}

set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers} {
  error "ECO route left $markers violations"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_result
