# Clock tree hooks, sourced before and after clock_tree_synthesis

# Buffer, inverter or none, by the cell's Liberty function
proc buffer_kind {master} {
  global buffer_masters
  set name [$master getName]
  if {![dict exists $buffer_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set kind none
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set buffer_masters $name $kind
  }
  return [dict get $buffer_masters $name]
}

# Nets reached from a net through buffers and inverters, each with its polarity.
proc buffered_nets {net {inverted 0}} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [buffer_kind [$inst getMaster]]
    if {$kind eq "none"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[buffered_nets [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

# Net in front of a net's driver, where that driver is a buffer
proc upper_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [buffer_kind [[$driver getInst] getMaster]] ne "buffer"} {
    return $net
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take out the buffers and inverters behind a net, and return the loads
# that they fed, each with its polarity.
proc strip_buffers {net {inverted 0}} {
  set loads {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set kind [buffer_kind [$inst getMaster]]
    if {$kind eq "none"} {
      lappend loads [list $iterm $inverted]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set branch [$output getNet]
        lappend loads {*}[strip_buffers $branch [expr {$inverted ^ ($kind eq "inverter")}]]
        odb::dbNet_destroy $branch
      }
    }
    odb::dbInst_destroy $inst
  }
  return $loads
}

# Halve a list of {iterm x y} along its longer side until no part exceeds the limit.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]
}

proc add_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffer a high-fanout net level by level, each buffer driving one cluster of loads.
proc buffer_tree {net master limit prefix} {
  set block [ord::get_db_block]
  set level 0
  while {[llength [input_loads $net]] > $limit} {
    set items [lmap iterm [input_loads $net] { list $iterm {*}[center [$iterm getInst]] }]
    set index 0
    foreach group [split_by_location $items $limit] {
      set xs [lmap item $group { lindex $item 1 }]
      set ys [lmap item $group { lindex $item 2 }]
      set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      set name ${prefix}_${level}_$index
      set branch [odb::dbNet_create $block $name]
      foreach item $group {
        set load [lindex $item 0]
        $load disconnect
        $load connect $branch
      }
      add_buffer $master ${name}_buffer $net $branch $x $y
      incr index
    }
    incr level
  }
}

proc report_tree_timing {file title} {
  set channel [open $file a]
  puts $channel "== $title"
  close $channel
  foreach command {
    {report_clock_skew -setup -digits 1}
    {report_clock_skew -hold -digits 1}
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -file $file -append $command
  }
}

set block [ord::get_db_block]

if {![info exists ::sram_clock_pins]} {
  # Before the tree

  # Clock wire estimate
  # The platform prices clock wires at 51 ohm/um, while the trunks are
  # routed on M5 and above at about 19.
  set_wire_rc -clock -layer M5

  # SRAM clock pins off the tree
  # The tree builder puts macros on a tree of their own, clocked well ahead of
  # their registers, so they are taken off here and hung on the register tree
  # after it is built.
  set ::buffer_masters {}
  set ::sram_clock_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
      }
      foreach entry [buffered_nets [$port getNet]] {
        lassign $entry net inverted
        foreach iterm [input_loads $net] {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ::sram_clock_pins [list $iterm $port $inverted]
            $iterm disconnect
          }
        }
      }
    }
  }

  # Gates in front of the macros' clock pins off the tree too
  # Each macro port has a clock gate of its own, which takes the place of the
  # buffer that a bare clock pin gets below, so its clock input is hung on the
  # register tree after it is built.
  foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
      continue
    }
    set loads [input_loads [$gated getNet]]
    if {![llength $loads]} {
      continue
    }
    set macro_only 1
    foreach iterm $loads {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set macro_only 0
      }
    }
    if {!$macro_only} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set source_net [$clock_pin getNet]
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
          continue
        }
        foreach entry [buffered_nets [$port getNet]] {
          lassign $entry net inverted
          if {$net eq $source_net} {
            lappend ::sram_clock_pins [list $clock_pin $port $inverted]
            $clock_pin disconnect
          }
        }
      }
    }
  }
  puts "Took [llength $::sram_clock_pins] macro clock pins and gates off the tree"

  # scan_en buffer tree
  # scan_en is held by case analysis in every mode, so repair never sees the
  # slew on its nets, while sign-off checks it. Whatever placement built on
  # it is taken out and the tree is built again, each buffer driving a
  # cluster of loads and one buffer at the port. The new cells are legalized
  # with the clock tree's.
  set fanout_limit 32
  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable ne "NULL" && [llength [input_loads [$scan_enable getNet]]]} {
    set root [$scan_enable getNet]
    set loads [strip_buffers $root]
    set inverted ""
    foreach entry $loads {
      lassign $entry iterm polarity
      if {!$polarity} {
        $iterm connect $root
        continue
      }
      if {$inverted eq ""} {
        set inverted [odb::dbNet_create $block scan_enable_inverted]
        lassign [center [$iterm getInst]] x y
        add_buffer [[ord::get_db] findMaster $::env(SCAN_ENABLE_INVERTER)] \
          scan_enable_inverter $root $inverted $x $y
      }
      $iterm connect $inverted
    }
    set buffer [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
    foreach net [concat $inverted $root] {
      buffer_tree $net $buffer $fanout_limit [$net getName]_tree
    }
    set top [odb::dbNet_create $block scan_enable_top]
    foreach iterm [input_loads $root] {
      $iterm disconnect
      $iterm connect $top
    }
    set port_box [$scan_enable getBBox]
    add_buffer $buffer scan_enable_port_buffer $root $top [$port_box xMin] [$port_box yMin]
    puts "scan_en: [llength $loads] loads rebuffered"
  }
  return
}

# After the tree

# SRAM clock pins onto the register tree
# Each bare macro clock pin gets a buffer of its own beside it, fed from the
# net that feeds the nearest leaf buffer, so the macro is clocked with the
# registers around it. The pins load 25 fF each, so the buffer is the
# strongest that the tree uses. Only nets that clock flops directly count as
# leaves, since clock gates sit higher up in the tree.
#
# A macro's inputs hold for 50 ps after its clock, so a gated macro is
# clocked ahead of the registers that drive it. Its clock gates share a
# buffer of their own, fed two levels above the nearest leaf buffer and
# placed beside the driver of the net that it taps, which keeps the gates'
# pins and wire off the tree that was balanced without them.
#
# With MACRO_GATE_TAP = nearest the buffer takes, of the tree's nets that
# see the clock no later than that net, the one whose driver lies nearest
# the gates. Two levels above the nearest leaf, a tap can lie far from the
# macro and late, and its long wire to the gates then takes the macro's lead
# away.
proc tap_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set value [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
  if {$value eq "" || $value > 1e6} {
    utl::error FLW 990 "No clock arrival at the driver of [$net getName]."
  }
  return $value
}
if {$::env(MACRO_GATE_TAP) eq "nearest"} {
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
}
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set flops $inst 1
  }
}
set macros {}
set macro_gates {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm port inverted
  dict lappend macros [list [$iterm getInst] $port $inverted] $iterm
}
dict for {key pins} $macros {
  lassign $key inst port inverted
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  set taps {}
  set strongest ""
  foreach entry [buffered_nets [$port getNet]] {
    lassign $entry net polarity
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[buffer_kind $master] eq "buffer" &&
        ($strongest eq "" || [$master getWidth] > [$strongest getWidth])} {
      set strongest $master
    }
    set registers 0
    foreach iterm [input_loads $net] {
      if {[dict exists $flops [$iterm getInst]]} {
        incr registers
      }
    }
    if {$polarity != $inverted || !$registers} {
      continue
    }
    lassign [center [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  # Taps of the nearest mode: every net of the tree with this polarity
  if {$::env(MACRO_GATE_TAP) eq "nearest"} {
    foreach entry [buffered_nets [$port getNet]] {
      lassign $entry net polarity
      set driver [$net getFirstOutput]
      if {$polarity == $inverted && $driver ne "NULL"} {
        lassign [center [$driver getInst]] tap_x tap_y
        dict set taps $net [list [tap_arrival $net] [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]
      }
    }
  }
  if {$nearest eq ""} {
    # clock without a tree
    foreach iterm $pins {
      $iterm connect [$port getNet]
    }
    continue
  }
  set leaf_buffer [$nearest getInst]
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL"} {
    set macro [[lindex [input_loads [$gated getNet]] 0] getInst]
    set tap [upper_net [upper_net $feed]]
    if {$::env(MACRO_GATE_TAP) eq "nearest" && [dict exists $taps $tap]} {
      lassign [dict get $taps $tap] latest nearest_distance
      dict for {net figures} $taps {
        lassign $figures tap_arrival distance
        if {$tap_arrival <= $latest && $distance < $nearest_distance} {
          set tap $net
          set nearest_distance $distance
        }
      }
    }
    dict lappend macro_gates $macro [list [lindex $pins 0] $tap]
    $inst swapMaster [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
    continue
  }
  foreach iterm $pins {
    set name [string map {/ _ . _ [ _ ] _ \\ {}} [$inst getName]]_[[$iterm getMTerm] getName]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    $iterm connect $branch
    set box [$iterm getBBox]
    add_buffer $strongest ${name}_buffer $feed $branch [$box xMin] [$box yMin]
  }
  puts "[$inst getName]: [llength $pins] clock pins fed beside [$leaf_buffer getName]"
}

# Buffers of the macros' clock gates
dict for {macro gates} $macro_gates {
  set source [lindex $gates 0 1]
  set name [string map {/ _ . _ [ _ ] _ \\ {}} [$macro getName]]_gate_clk
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  foreach gate $gates {
    [lindex $gate 0] connect $branch
  }
  set driver [$source getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex $gates 0 0]
  }
  lassign [center [$driver getInst]] x y
  add_buffer [[ord::get_db] findMaster $::env(MACRO_GATE_BUFFER)] ${name}_buffer $source $branch $x $y
  puts "[$macro getName]: [llength $gates] clock gates fed from [$source getName]"
}

# Constraints against the built tree
# Port budgets count from the mean arrival at the registers, which the SDC
# can only measure once the tree exists.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(LESATH_SDC)
set_propagated_clock [all_clocks]

# Repair at both corners
source_env_var_if_exists LESATH_TOOL_TCL
set report $::env(REPORTS_DIR)/4_cts_repair.rpt
file delete $report
report_tree_timing $report "before repair"
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree_timing $report "after repair"
puts "Hold buffers: [rsz::hold_buffer_count]"
