# Setup slack of every net of the routed base, on the flow's own extraction,
# for the patch's choice of the base nets that it loads or cuts

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATCH_START)/6_final.odb
read_sdc $::env(PATCH_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_slack.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# One line a net driven by a cell, by its name, and one a cell's input pin,
# as cell/pin: the worst setup slack at that pin in ps, or "none" where no
# timed path passes it
set out $::env(PATCH_SLACK)
set channel [open $out.tmp w]
set count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set output [$iterm isOutputSignal]
    if {!$output && ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    # the property is in the SDC's unit, ps
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string match *INF* $slack] || abs($slack) > 1e9} {
      set slack none
    } else {
      set slack [format %.1f $slack]
    }
    # an input pin by its cell and pin, since the patch may cut one load of a net
    if {$output} {
      puts $channel "[$net getName]\t$slack"
    } else {
      puts $channel "[$inst getName]/[[$iterm getMTerm] getName]\t$slack"
    }
    incr count
  }
}
close $channel
if {$count == 0} {
  error "no net slack written"
}
file rename -force $out.tmp $out
puts "Slack of $count nets and pins in $out"
