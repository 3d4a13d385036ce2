# Scan chains stitched by clock gate and location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains $::env(SCAN_CHAINS_CORE)
set band_height 2.16

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return ""
}

# The one signal input of a buffer, an inverter or a clock gate, else ""
proc pass_input { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "" }]
}

# Follows a net back through buffers, inverters and clock gates, or up to
# the first cell whose master matches stop
proc source_of { net { stop "" } } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" || [string match *dbBTerm* $driver] } {
      return $driver
    }
    if { $stop ne "" && [string match $stop [[[$driver getInst] getMaster] getName]] } {
      return $driver
    }
    set input [pass_input [$driver getInst]]
    if { $input eq "" } {
      return $driver
    }
    set net [$input getNet]
  }
  return ""
}

proc is_spare { inst } {
  return [string match spare_* [$inst getName]]
}

proc is_scan_flop { inst } {
  return [expr { [string match SDF* [[$inst getMaster] getName]] && ![is_spare $inst] }]
}

# Spare flops
# They stay off the chains. Each must have CLK, D, SE and SI on a tie cell's
# net and QN open, or it is in use under a spare's name.
set spare_flops 0
set untied {}
foreach inst [$block getInsts] {
  if { ![is_spare $inst] || ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  incr spare_flops
  foreach pin {CLK D SE SI} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr { $net eq "NULL" ? "" : [net_driver $net] }]
    if { $driver eq "" || [string match *dbBTerm* $driver]
         || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
      lappend untied "[$inst getName]/$pin"
    }
  }
  if { [[$inst findITerm QN] getNet] ne "NULL" } {
    lappend untied "[$inst getName]/QN"
  }
}
if { [llength $untied] > 0 } {
  set listed [join [lrange $untied 0 3] ", "]
  if { [llength $untied] > 4 } {
    append listed " and [expr { [llength $untied] - 4 }] more"
  }
  utl::error FLW 943 "Spare flops are not tied off at $listed."
}
utl::info FLW 944 "$spare_flops spare flops left off the chains, all tied off."

# Clock domain and clock gate of every scan flop
# A flop that no gate drives has the gate "", so the ungated flops of each
# clock form one group.
set flops {}
set domain {}
set gate {}
set receivers {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [source_of $clock_net]
  if { $root eq "" || ![string match *dbBTerm* $root] } {
    utl::error FLW 931 "The clock of [$inst getName] comes from no clock port."
  }
  lappend flops $inst
  dict set domain $inst [$root getName]
  set gate_pin [source_of $clock_net ICG*]
  dict set gate $inst [expr { [string match *dbBTerm* $gate_pin] ? "" : [[$gate_pin getInst] getName] }]
}

# Synchronizers
# A first stage takes its D from a flop of the other clock and feeds one flop
# of its own. The chain goes straight on to that second stage, so the first
# stage's output still reaches that flop alone and no chain can end on it.
set crossing {}
foreach inst $flops {
  set source [source_of [[$inst findITerm D] getNet]]
  if { $source eq "" || [string match *dbBTerm* $source] } {
    continue
  }
  set sender [$source getInst]
  if { [is_scan_flop $sender] } {
    dict lappend receivers $sender $inst
    if { [dict get $domain $sender] ne [dict get $domain $inst] } {
      dict set crossing $inst 1
    }
  }
}
set second_stage {}
dict for {inst unused} $crossing {
  if { [dict exists $receivers $inst] && [llength [dict get $receivers $inst]] == 1 } {
    dict set second_stage $inst [lindex [dict get $receivers $inst] 0]
  }
}
utl::info FLW 941 "[dict size $second_stage] synchronizers keep their two stages together."

# Units to order: a lone flop, or a synchronizer's two stages
set units {}
foreach inst $flops {
  if { [lsearch -exact [dict values $second_stage] $inst] >= 0 } {
    continue
  }
  set members [list $inst]
  if { [dict exists $second_stage $inst] } {
    lappend members [dict get $second_stage $inst]
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  dict lappend units [dict get $domain $inst] [list $x $y $members [dict get $gate $inst]]
}
set gated_flops [lsearch -all -inline -not -exact [dict values $gate] {}]
utl::info FLW 942 "[llength [lsort -unique $gated_flops]] clock gates drive [llength $gated_flops] scan flops."

foreach clock [dict keys $units] {
  if { $clock ni {clk_core clk_ring} } {
    utl::error FLW 934 "Scan flops on clock $clock have no chain."
  }
}

# Chain order
# A shift path between two clock branches needs hold buffers, because the
# branches' arrivals differ. A chain therefore takes its ungated flops first
# and then the flops of one gate after another, the group whose centre lies
# highest first, so that it ends near the scan_out pins. Within a group it
# climbs its slab band by band, turning at each band's end and crossing the
# slab's full width, so that a macro in the slab costs one hop over its width
# rather than one over its height. The last flop drives scan_out through a
# buffer, so the wire to the south pins loads no functional net.
proc chain_order { slab band_height } {
  set groups {}
  foreach unit $slab {
    lassign $unit x y
    set band [expr { int(floor($y / $band_height)) }]
    set along [expr { $band % 2 ? -$x : $x }]
    dict lappend groups [lindex $unit 3] [list $band $along $unit]
  }
  set gated {}
  dict for {gate keyed} $groups {
    if { $gate ne "" } {
      set heights [lmap entry $keyed { lindex $entry 2 1 }]
      lappend gated [list [expr { [tcl::mathop::+ {*}$heights] / [llength $heights] }] $gate]
    }
  }
  set order [lmap entry [lsort -real -decreasing -index 0 $gated] { lindex $entry 1 }]
  if { [dict exists $groups ""] } {
    set order [linsert $order 0 ""]
  }
  set members {}
  foreach gate $order {
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $groups $gate]]] {
      lappend members {*}[lindex $entry 2 2]
    }
  }
  return $members
}

# Core chains: vertical slabs of equal flop count, west to east
set core_units [lsort -real -index 0 [dict get $units clk_core]]
set core_total 0
foreach unit $core_units {
  incr core_total [llength [lindex $unit 2]]
}
set chains {}
set slab {}
set count 0
set chain 0
foreach unit $core_units {
  lappend slab $unit
  incr count [llength [lindex $unit 2]]
  if { $count >= ($chain + 1) * $core_total / double($core_chains) && $chain < $core_chains - 1 } {
    lappend chains [chain_order $slab $band_height]
    set slab {}
    incr chain
  }
}
lappend chains [chain_order $slab $band_height]

# Ring chain
lappend chains [chain_order [dict get $units clk_ring] $band_height]

# Wiring
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]__qn"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. Walk back from the port through any port
# buffer to the tie and hang that buffer's input on the chain's last QN. A
# port that has none gets one, to keep its load off the last flop, which may
# lie on a critical path.
proc drive_port { block name net last buffer_master } {
  set port [$block findBTerm $name]
  set load $port
  set port_net [$port getNet]
  while { $port_net ne "NULL" } {
    set driver [net_driver $port_net]
    if { $driver eq "" || [string match *dbBTerm* $driver] } {
      break
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set load [pass_input $inst]
    set port_net [$load getNet]
  }
  $load disconnect
  if { $load eq $port } {
    # Brackets inside a name break the parasitics reader, so the buffer and
    # its net take the port's name without them.
    set plain [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $buffer_master "${plain}_buffer"]
    set location [$last getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${plain}_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $port connect $output
  } else {
    $load connect $net
  }
  if { $port_net ne "NULL" && [llength [$port_net getITerms]] <= 1 && [llength [$port_net getBTerms]] == 0 } {
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $port_net
  }
}

set chain 0
foreach members $chains {
  set net [port_net $block "scan_in\[$chain\]"]
  set length 0.0
  set longest 0.0
  set changes 0
  set previous ""
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $block $inst]
    if { $previous ne "" } {
      set a [$previous getBBox]
      set b [$inst getBBox]
      set hop [expr { (abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu) }]
      set length [expr { $length + $hop }]
      set longest [expr { max($longest, $hop) }]
      if { [dict get $gate $previous] ne [dict get $gate $inst] } {
        incr changes
      }
    }
    set previous $inst
  }
  drive_port $block "scan_out\[$chain\]" $net [lindex $members end] \
    [$db findMaster BUFx2_ASAP7_75t_L]
  set clocks [lsort -unique [lmap inst $members { dict get $domain $inst }]]
  if { [llength $clocks] != 1 } {
    utl::error FLW 935 "Chain $chain mixes the clocks $clocks."
  }
  if { [dict exists $second_stage [lindex $members end]] } {
    utl::error FLW 936 "Chain $chain ends on a synchronizer's first stage."
  }
  utl::info FLW 937 [format "Chain %d on %s: %d flops, %d clock group changes, %.0f um flop to flop, longest hop %.1f um." \
    $chain $clocks [llength $members] $changes $length $longest]
  incr chain
}

# The chains invert at every SDFH, since it has only QN. A flush test sees
# each bit come out inverted once for every flop that it passed.

# Every scan flop on a chain
foreach inst $flops {
  set si_net [[$inst findITerm SI] getNet]
  if { $si_net eq [[$inst findITerm QN] getNet] } {
    utl::error FLW 938 "[$inst getName] was left off the chains."
  }
}

# Supplies: every cell's pins on their nets, every macro on the grid
# Cells are not yet on their rows here, so the grid is checked as at the
# floorplan, macros and taps included.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr floating
    }
  }
}
if { $floating > 0 } {
  utl::error FLW 939 "$floating supply pins are on no supply net."
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Endpoints after stitching, scan outputs included
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [string trim [sta::redirect_string_end]]
if { $setup_report ne "" } {
  puts $setup_report
  utl::error FLW 940 "check_setup found problems after stitching."
}
