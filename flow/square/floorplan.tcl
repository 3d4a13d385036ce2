# Lesath-NLEC square derivative floorplan: outline, macros, keep-outs and taps.
# The constraint and macro checks are those of the 2:1 block's floorplan; the
# outline is square and the macros stand by the square's data flow.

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
# core = (cells + scan growth + macros) / 0.54 with width = height, and the
# die margin one row band of 1.08 um on every side (the 2:1 block's wider
# east and west margins only kept its die 2:1). A side of a whole number of
# rows is a whole number of sites (0.27 um = 5 x 0.054 um), so core and die
# stay exactly square.
set utilization 0.54
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr { [$site getHeight] / double($dbu) }]
set site_width [expr { [$site getWidth] / double($dbu) }]
set core_area [expr { ($cell_area + $scan_growth + $macro_area) / $utilization }]
set rows_needed [expr { round(sqrt($core_area) / $row_height) }]

# The row count is fixed from release 1.4's measured netlist. A netlist
# that asks for another count is reported and still gets this one.
set rows $::env(SQUARE_ROWS)
if { $rows_needed != $rows } {
  utl::warn FLW 907 "The netlist asks for $rows_needed rows at 54%; the square outline keeps $rows."
}
set core_height [expr { $rows * $row_height }]
set core_width $core_height
set margin_y [expr { 4 * $row_height }]
set margin_x $margin_y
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

# Macros by master
set tables {}
set delay_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      if { ![regexp {\[([0-3])\\?\]} [$inst getName] -> lane] } {
        utl::error FLW 903 "No lane index in table macro [$inst getName]."
      }
      dict set tables $lane $inst
    }
    fakeregfile_64x64 {
      lappend delay_macros $inst
    }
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

proc clear_of_m5 { inst x orient } {
  upvar m5_origin origin m5_step step site_width site_width
  set master [$inst getMaster]
  set dbu [[[$inst getBlock] getTech] getDbUnitsPerMicron]
  set width [expr { [$master getWidth] / double($dbu) }]
  set box [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
  set pin_x0 [expr { [$box xMin] / double($dbu) }]
  set pin_x1 [expr { [$box xMax] / double($dbu) }]
  for { set tries 0 } { $tries < 16 } { incr tries } {
    if { $orient eq "MY" } {
      # mirrored, so the pins span from the east edge inwards
      set low [expr { $x + $width - $pin_x1 }]
      set high [expr { $x + $width - $pin_x0 }]
    } else {
      set low [expr { $x + $pin_x0 }]
      set high [expr { $x + $pin_x1 }]
    }
    set first [expr { ceil(($low - $origin) / $step - 1e-9) }]
    if { $origin + $first * $step > $high + 1e-9 } {
      return $x
    }
    set x [expr { $x + ($orient eq "MY" ? $site_width : -$site_width) }]
  }
  utl::error FLW 906 "No site near x = $x keeps M5 tracks off the pins of [$inst getName]."
}

# A macro moves away from the side that its pins face, if at all, so that
# its pin rows keep their width. MY puts the masters' west pins east; R0
# leaves them west.
proc place_at { inst x y orient } {
  set x [uplevel 1 [list clear_of_m5 $inst $x $orient]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Delay line: flush with the west edge at mid-height, pins east to the window
set delay_width [expr { [[$delay_macro getMaster] getWidth] / double($dbu) }]
set delay_height [expr { [[$delay_macro getMaster] getHeight] / double($dbu) }]
set delay_x $core_x0
set delay_y [snap_to_track $delay_macro \
  [expr { ($core_y0 + $core_y1 - $delay_height) / 2.0 }] nearest]
place_at $delay_macro $delay_x $delay_y MY

# Tables: T0 and T1 flush north, T3 and T2 flush south, in the quadrants of
# lanes 0 (north-west), 1 (north-east), 3 (south-west) and 2 (south-east).
# The band between the north and south rows (some 38 um) is wider than the
# 20 um that facing macros need, so a north and a south table may share a
# column. SQUARE_TABLES chooses the columns:
#   quarter  each table on its quadrant's centre line, pins east, the west
#            ones at least 20 um east of the delay line
#   centre   the tables 20 um apart about the vertical centre line, pins
#            facing their own quadrant (west tables R0, east tables MY)
set table_width [expr { [[[dict get $tables 0] getMaster] getWidth] / double($dbu) }]
set table_height [expr { [[[dict get $tables 0] getMaster] getHeight] / double($dbu) }]
set halo $::env(MACRO_ROWS_HALO_X)
set min_facing 20.0
set north_y [snap_to_track [dict get $tables 0] [expr { $core_y1 - $table_height }] down]
set south_y [snap_to_track [dict get $tables 0] $core_y0 up]
set quarter [expr { $core_x0 + $core_width / 4.0 }]
set three_quarter [expr { $core_x0 + 3.0 * $core_width / 4.0 }]
set centre [expr { $core_x0 + $core_width / 2.0 }]

switch $::env(SQUARE_TABLES) {
  quarter {
    set west_x [expr { max($quarter - $table_width / 2.0, $delay_x + $delay_width + $min_facing) }]
    set east_x [expr { $three_quarter - $table_width / 2.0 }]
    set west_orient MY
    set east_orient MY
  }
  centre {
    set west_x [expr { $centre - $min_facing / 2.0 - $table_width }]
    set east_x [expr { $centre + $min_facing / 2.0 }]
    set west_orient R0
    set east_orient MY
  }
  default {
    utl::error FLW 908 "SQUARE_TABLES is quarter or centre, not '$::env(SQUARE_TABLES)'."
  }
}
# R0 tables move west if at all, MY tables east, so start each on its site
set west_x [expr { $west_orient eq "R0" ? \
  $core_x0 + floor(($west_x - $core_x0) / $site_width + 1e-6) * $site_width : [snap_to_site $west_x] }]
set east_x [snap_to_site $east_x]
place_at [dict get $tables 0] $west_x $north_y $west_orient
place_at [dict get $tables 3] $west_x $south_y $west_orient
place_at [dict get $tables 1] $east_x $north_y $east_orient
place_at [dict get $tables 2] $east_x $south_y $east_orient

# Macro legality
# Every macro inside the core, apart from the others, pins on M4 tracks,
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
  set pin [$inst findITerm {rdata_out[0]}]
  set pin_y [expr { ([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $dbu }]
  set off_track [expr { fmod($pin_y - $m4_origin, $m4_step) }]
  if { $off_track > 0.001 && $off_track < $m4_step - 0.001 } {
    lappend failures "$name has its pins off the M4 tracks"
  }
  if { [$inst getOrient] eq "MY" } {
    set room_x0 [expr { [$box xMax] / double($dbu) + $halo }]
    set room_x1 [expr { $room_x0 + $pin_room }]
  } else {
    set room_x1 [expr { [$box xMin] / double($dbu) - $halo }]
    set room_x0 [expr { $room_x1 - $pin_room }]
  }
  if { $room_x1 > $core_x1 || $room_x0 < $core_x0 } {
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
    set other_x0 [expr { [$obox xMin] / double($dbu) }]
    set other_x1 [expr { [$obox xMax] / double($dbu) }]
    if { $gap_y < 0 && $other_x0 < $room_x1 && $other_x1 > $room_x0 } {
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
