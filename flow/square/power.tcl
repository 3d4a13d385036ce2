# Power recovery after the clock tree's repair, in a session of its own: run
# in the same session as that repair, it changed nothing.
#
# Nearly all power outside the macros is switching and internal power, and
# an LVT cell draws about a third more internal power than its RVT twin
# (SDFHx1 1.55 against 1.13 uW on the workload), so the setup slack that
# repair leaves goes back into higher thresholds and smaller cells, down to
# POWER_RECOVERY_MARGIN (ps).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
source $::env(LESATH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_power.rpt
file delete $report
tee -file $report -append {report_power -scene slow}
repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_MARGIN) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach command {
  {report_power -scene slow}
  {report_worst_slack -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -digits 1}
} {
  tee -file $report -append $command
}
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
