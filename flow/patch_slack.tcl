# Setup slack at the drivers of the base nets that a patch taps, on the
# base's routed database and the flow's extraction

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATCH_START)/6_final.odb
read_sdc $::env(PATCH_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_patch_base.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

package require json
set channel [open $::env(PATCH_DIR)/patch.json]
set description [json::json2dict [read $channel]]
close $channel
set block [ord::get_db_block]
set output [open $::env(PATCH_DIR)/slack.tsv w]
dict for {port source} [dict get $description inputs] {
  if {[dict get $source kind] ne "base"} {
    continue
  }
  set name [dict get $source name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no base net $name"
  }
  set slack ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
    }
  }
  if {$slack eq ""} {
    foreach bterm [$net getBTerms] {
      set slack [get_property [get_ports [$bterm getName]] slack_max]
    }
  }
  puts $output "$name\t$slack"
}
close $output
