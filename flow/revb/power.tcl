# Revision B's power recovery after the clock tree's repair, in a session of
# its own: run in the same session as that repair, it changed nothing on the
# square derivative (run r22).
#
# Nearly all power outside the macros is switching and internal power, and
# an LVT cell draws about a third more internal power than its RVT twin
# (SDFHx1 1.55 against 1.13 uW on the workload), so the setup slack that
# the tree's repair leaves goes back into smaller cells and higher
# thresholds, down to POWER_RECOVERY_MARGIN (ps) on placement parasitics:
#
# 1. The router's power recovery sizes cells down, with no threshold swap:
#    with swaps, on revision B's first layout, it took its whole pass back
#    and changed no cell (run r24).
# 2. Each LVT or SLVT cell on a timed path, flops first and then by falling
#    slack, goes to RVT (an SLVT cell to LVT where RVT is too slow) if the
#    worst slack at its pins stays at the margin or above; the clock tree,
#    the clock gates and the spare pool keep their thresholds.
# 3. Cells of step 2 on any path that ends under the margin, where a swap
#    slowed a neighbour through its input load, go back to their first
#    threshold, until no end is under the margin or none is left to undo.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
source $::env(LESATH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set margin $::env(POWER_RECOVERY_MARGIN)
set report $::env(REPORTS_DIR)/4_cts_power.rpt
file delete $report

proc report_state {report title} {
  set channel [open $report a]
  puts $channel "== $title"
  close $channel
  foreach command {
    {report_power -scene slow}
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -digits 1}
  } {
    tee -file $report -append $command
  }
}

proc threshold_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return "LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] (taps and spares included)"
}

report_state $report "after the tree's repair: [threshold_counts]"

# 1. Sizing
repair_timing -recover_power 100 -setup_margin $margin -skip_vt_swap -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_state $report "after sizing down: [threshold_counts]"

# 2. Thresholds by slack
set db [ord::get_db]
set block [ord::get_db_block]

proc pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem vt]} {
    continue
  }
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set target [$db findMaster ${stem}R]
  if {$target eq "NULL"} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  set slack [pin_slack $pins]
  # Untimed in the functional mode (such as the scan enable's tree): left
  if {$slack > 1e6 || $slack < $margin} {
    continue
  }
  set fallback [expr {$vt eq "SL" ? [$db findMaster ${stem}L] : "NULL"}]
  set flop [string match SDF* [$master getName]]
  lappend candidates [list $inst $master $target $fallback $flop $slack]
}
set candidates [lsort -real -decreasing -index 5 $candidates]
set candidates [lsort -integer -decreasing -index 4 $candidates]

set swapped {}
set kept 0
foreach candidate $candidates {
  lassign $candidate inst from target fallback
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  if {[pin_slack $pins] < $margin} {
    incr kept
    continue
  }
  set done 0
  foreach to [list $target $fallback] {
    if {$to eq "NULL"} {
      continue
    }
    $inst swapMaster $to
    if {[pin_slack $pins] >= $margin} {
      set done 1
      break
    }
    $inst swapMaster $from
  }
  if {$done} {
    dict set swapped $inst $from
  } else {
    incr kept
  }
}
utl::info FLW 970 "Threshold recovery: [llength $candidates] cells with slack, [dict size $swapped] swapped, $kept kept."

# 3. Undo swaps on paths under the margin
set undone 0
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max [expr {$margin - 0.05}] \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  set found 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $swapped $inst]} {
        $inst swapMaster [dict get $swapped $inst]
        dict unset swapped $inst
        incr undone
        incr found
      }
    }
  }
  if {!$found} {
    break
  }
}
set under [llength [find_timing_paths -path_delay max -slack_max [expr {$margin - 0.05}] \
  -group_path_count 100000 -endpoint_path_count 1]]
utl::info FLW 971 "Threshold recovery: $undone swaps undone on paths under the margin,\
  [dict size $swapped] stay; $under ends under the margin of $margin ps."

estimate_parasitics -placement
report_state $report "after the thresholds: [threshold_counts], [dict size $swapped] swapped"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
