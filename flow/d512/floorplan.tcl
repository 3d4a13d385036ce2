# lesath_nlec_d512 floorplan: outline, macros, keep-outs and taps

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Constraints as read
# The flow keeps only the SDC as written back after synthesis, where an object
# that matched nothing has silently gone. Read the original again to see them.
sta::redirect_string_begin
read_sdc $::env(LESATH_SDC)
set sdc_report [sta::redirect_string_end]
set unmatched [lsearch -all -inline -regexp [split $sdc_report "\n"] \
  {(?i)not found|no valid objects|does nothing}]
if { [llength $unmatched] > 0 } {
  puts [join $unmatched "\n"]
  utl::error FLW 901 "[llength $unmatched] SDC lines match nothing."
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [string trim [sta::redirect_string_end]]
if { $setup_report ne "" } {
  puts $setup_report
  utl::error FLW 902 "check_setup found problems in the constraints."
}

# Areas from the netlist
# A flop grows to its scan twin (DFFHQNx1 0.29 um2 to SDFHx1 0.36 um2) when
# scan_swap.tcl runs after the floorplan, so the outline counts the twin.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regsub {^DFF([HL])QN(x[0-9])} [$master getName] {SDF\1\2} twin_name] } {
    set twin [$db findMaster $twin_name]
    set twin_area [expr { [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) }]
    set scan_growth [expr { $scan_growth + $twin_area - $area }]
    incr flops
  }
}

# Outline
# core = (cells + scan growth + macros) / 0.54, with width = 2 x height.
# The height is a whole number of rows, so the width is a whole number of
# sites and both edges stay exactly 2:1. The die margin is one row band of
# 1.08 um at north and south and twice that at east and west, which keeps the
# die 2:1 too and leaves room for the pins to turn up.
set utilization 0.54
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr { [$site getHeight] / double($dbu) }]
set site_width [expr { [$site getWidth] / double($dbu) }]
set core_area [expr { ($cell_area + $scan_growth + $macro_area) / $utilization }]
set rows_needed [expr { round(sqrt($core_area / 2.0) / $row_height) }]

# The row count was fixed from the derivative's measured netlist (D512_ROWS).
# A netlist that asks for another size is reported and still gets this one.
set rows $::env(D512_ROWS)
if { $rows_needed != $rows } {
  utl::warn FLW 907 "The netlist asks for $rows_needed rows at 54%; the fixed outline keeps $rows."
}
set core_height [expr { $rows * $row_height }]
set core_width [expr { 2 * $core_height }]
set margin_y [expr { 4 * $row_height }]
set margin_x [expr { 2 * $margin_y }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

puts [format "Outline: cells %.1f + scan growth %.1f (%d flops) + macros %.1f um2" \
  $cell_area $scan_growth $flops $macro_area]
puts [format "Outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $rows $die_width $die_height \
  [expr { 100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height) }]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] \
    [expr { $margin_y + $core_height }]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# Macros by name: the delay line and the tables share one master here
set tables {}
set delay_macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [$inst getName] eq "u_delay.u_ram.u_macro" } {
    lappend delay_macros $inst
  } elseif { [regexp {\[([0-3])\\?\]} [$inst getName] -> lane] } {
    dict set tables $lane $inst
  } else {
    utl::error FLW 903 "Macro [$inst getName] is neither the delay line nor a table."
  }
}
if { [dict size $tables] != 4 || [llength $delay_macros] != 1 } {
  utl::error FLW 904 "Expected four table macros and one delay macro,\
    found [dict size $tables] and [llength $delay_macros]."
}
set delay_macro [lindex $delay_macros 0]

# Macro pins sit on M4 tracks once the origin is a whole number of track steps
# away from the lowest pin's track. The masters put every signal pin on the
# west edge, so MY turns them east.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [lrange [$m4_grid getGridY] 0 1]
set m4_origin [expr { [lindex $m4_tracks 0] / double($dbu) }]
set m4_step [expr { ([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu) }]

proc snap_to_site { x } {
  upvar core_x0 core_x0 site_width site_width
  return [expr { $core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width }]
}

proc snap_to_track { inst y direction } {
  upvar m4_origin origin m4_step step
  set master [$inst getMaster]
  set dbu [[[$inst getBlock] getTech] getDbUnitsPerMicron]
  set pin_offset ""
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set center [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    if { $pin_offset eq "" || $center < $pin_offset } {
      set pin_offset $center
    }
  }
  set steps [expr { ($y + $pin_offset - $origin) / $step }]
  set steps [expr { $direction eq "down" ? floor($steps) : \
    ($direction eq "up" ? ceil($steps) : round($steps)) }]
  return [expr { $origin - $pin_offset + $steps * $step }]
}

# An M5 track that runs over a macro's pin column leaves the router no legal
# access to those pins, so a macro moves east by whole sites until no track
# crosses the pins' x span.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [lrange [$m5_grid getGridX] 0 1]
set m5_origin [expr { [lindex $m5_tracks 0] / double($dbu) }]
set m5_step [expr { ([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / double($dbu) }]

proc clear_of_m5 { inst x } {
  upvar m5_origin origin m5_step step site_width site_width
  set master [$inst getMaster]
  set dbu [[[$inst getBlock] getTech] getDbUnitsPerMicron]
  set width [expr { [$master getWidth] / double($dbu) }]
  set box [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
  set pin_x0 [expr { [$box xMin] / double($dbu) }]
  set pin_x1 [expr { [$box xMax] / double($dbu) }]
  for { set tries 0 } { $tries < 16 } { incr tries } {
    # mirrored, so the pins span from the east edge inwards
    set low [expr { $x + $width - $pin_x1 }]
    set high [expr { $x + $width - $pin_x0 }]
    set first [expr { ceil(($low - $origin) / $step - 1e-9) }]
    if { $origin + $first * $step > $high + 1e-9 } {
      return $x
    }
    set x [expr { $x + $site_width }]
  }
  utl::error FLW 906 "No site near x = $x keeps M5 tracks off the pins of [$inst getName]."
}

proc place_at { inst x y } {
  set x [uplevel 1 [list clear_of_m5 $inst $x]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
}

# Delay line: flush with the west edge at mid-height, pins east to the window
set delay_width [expr { [[$delay_macro getMaster] getWidth] / double($dbu) }]
set delay_height [expr { [[$delay_macro getMaster] getHeight] / double($dbu) }]
set delay_x $core_x0
set delay_y [snap_to_track $delay_macro \
  [expr { ($core_y0 + $core_y1 - $delay_height) / 2.0 }] nearest]
place_at $delay_macro $delay_x $delay_y

# Tables: T0 and T1 flush north, T2 and T3 flush south, pins east.
# Each north table sits a stagger west of its quarter line and each south
# table as far east of it, so a north and a south table never share a column
# across the narrow middle band. Where the core is too low for the two rows
# to clear each other, they stand 20 um apart side by side instead.
set table_width [expr { [[[dict get $tables 0] getMaster] getWidth] / double($dbu) }]
set table_height [expr { [[[dict get $tables 0] getMaster] getHeight] / double($dbu) }]
set halo $::env(MACRO_ROWS_HALO_X)
set min_facing 20.0
set north_y [snap_to_track [dict get $tables 0] [expr { $core_y1 - $table_height }] down]
set south_y [snap_to_track [dict get $tables 0] $core_y0 up]
set band [expr { $north_y - $south_y - $table_height }]
set separation [expr { $band < 0 ? $min_facing : 2 * $halo }]
set stagger [expr { ($table_width + $separation) / 2.0 }]
set quarter [expr { $core_x0 + $core_width / 4.0 }]
set three_quarter [expr { $core_x0 + 3.0 * $core_width / 4.0 }]

set t0_x [expr { max($quarter - $stagger - $table_width / 2.0, \
  $delay_x + $delay_width + $min_facing) }]
set t3_x [expr { max($quarter + $stagger - $table_width / 2.0, \
  $t0_x + $table_width + $separation) }]
set east_shift $::env(D512_EAST_SHIFT)
set t1_x [expr { $three_quarter - $stagger - $table_width / 2.0 + $east_shift }]
set t2_x [expr { max($three_quarter + $stagger - $table_width / 2.0 + $east_shift, \
  $t1_x + $table_width + $separation) }]

place_at [dict get $tables 0] [snap_to_site $t0_x] $north_y
place_at [dict get $tables 1] [snap_to_site $t1_x] $north_y
place_at [dict get $tables 2] [snap_to_site $t2_x] $south_y
place_at [dict get $tables 3] [snap_to_site $t3_x] $south_y

# Macro legality
# Every macro inside the core, apart from the others, pins east on tracks,
# 10 um of rows clear beyond the halo at the pin edge, and no two macros
# facing across less than 20 um.
set macros [concat [list $delay_macro] [dict values $tables]]
set pin_room 10.0
set failures {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "$name lies outside the core"
  }
  if { [$inst getOrient] ne "MY" } {
    lappend failures "$name is [$inst getOrient], so its pins do not face east"
  }
  set pin [$inst findITerm {rdata_out[0]}]
  set pin_y [expr { ([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $dbu }]
  set off_track [expr { fmod($pin_y - $m4_origin, $m4_step) }]
  if { $off_track > 0.001 && $off_track < $m4_step - 0.001 } {
    lappend failures "$name has its pins off the M4 tracks"
  }
  set room_x0 [expr { [$box xMax] / double($dbu) + $halo }]
  set room_x1 [expr { $room_x0 + $pin_room }]
  if { $room_x1 > $core_x1 } {
    lappend failures "$name has less than $pin_room um of rows at its pins"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set obox [$other getBBox]
    set gap_x [expr { max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax]) / double($dbu) }]
    set gap_y [expr { max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax]) / double($dbu) }]
    if { $gap_x < 0 && $gap_y < 0 } {
      lappend failures "$name overlaps [$other getName]"
    } elseif { ($gap_x < 0 && $gap_y < $min_facing) || ($gap_y < 0 && $gap_x < $min_facing) } {
      lappend failures "$name faces [$other getName] across less than $min_facing um"
    }
    if { $gap_y < 0 && [$obox xMin] / double($dbu) >= [$box xMax] / double($dbu)
         && [$obox xMin] / double($dbu) < $room_x1 } {
      lappend failures "[$other getName] stands in the pin rows of $name"
    }
  }
}
if { [llength $failures] > 0 } {
  puts [join $failures "\n"]
  utl::error FLW 905 "Illegal macro placement."
}
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-20s (%.3f %.3f) (%.3f %.3f) %s" [$inst getName] \
    [[$inst getMaster] getName] [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
    [expr { [$box yMax] / double($dbu) }] [$inst getOrient]]
}

# Keep-outs
# Rows stop a halo short of every macro. A row piece under 14 um would get no
# tap, so none is kept.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# Taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
