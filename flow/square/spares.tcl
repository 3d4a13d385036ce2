# Spare cells for metal-only changes, in groups on a grid after global placement:
# the 2:1 block's pool and mix, on a grid for the square derivative

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents
# Every cell is LVT, since a metal-only change can neither swap a threshold
# nor resize. The drives suit a patch that reaches a few loads over up to
# 20 um. XOR2x2 and XNOR2x2 are smaller than their x1 twins and load their
# inputs less.
set group_cells {
  inv    INVx1_ASAP7_75t_L   2
  invx2  INVx2_ASAP7_75t_L   1
  buf    BUFx2_ASAP7_75t_L   1
  nand2  NAND2x1_ASAP7_75t_L 2
  nand3  NAND3x1_ASAP7_75t_L 1
  nor2   NOR2x1_ASAP7_75t_L  2
  nor3   NOR3x1_ASAP7_75t_L  1
  aoi21  AOI21x1_ASAP7_75t_L 1
  oai21  OAI21x1_ASAP7_75t_L 1
  aoi22  AOI22x1_ASAP7_75t_L 1
  oai22  OAI22x1_ASAP7_75t_L 1
  xor2   XOR2x2_ASAP7_75t_L  1
  xnor2  XNOR2x2_ASAP7_75t_L 1
  tiehi  TIEHIx1_ASAP7_75t_L 1
  tielo  TIELOx1_ASAP7_75t_L 1
  flop   SDFHx1_ASAP7_75t_L  1
}
set tie_master_name TIELOx1_ASAP7_75t_L
set prefix spare_

foreach {kind name count} [concat $group_cells [list tie $tie_master_name 1]] {
  if { [$db findMaster $name] eq "NULL" } {
    utl::error FLW 960 "Spare master $name is in no library."
  }
}
foreach inst [$block getInsts] {
  if { [string match ${prefix}* [$inst getName]] } {
    utl::error FLW 961 "[$inst getName] already carries the spare prefix."
  }
}

# Grid
# The 2:1 block's 32 groups. On the square's 105 um core, eight columns by
# four rows put every point of the core within 19.7 um, Manhattan, of a grid
# point (13.1 um apart across, 26.3 um up); six by six without the corner
# points would leave the corners, where the west and east edges' port
# registers of lanes 0 and 3 stand, 35 um away. A group is packed into bands of at most 2.7 um,
# so it spans four rows.
set columns 8
set grid_rows 4
set band_limit [expr { round(2.7 * $dbu) }]

set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set band_count 1
set band_width 0
set group_width 0
foreach {kind name count} [concat [list tie $tie_master_name 1] $group_cells] {
  set width [[$db findMaster $name] getWidth]
  for { set index 0 } { $index < $count } { incr index } {
    if { $band_width + $width > $band_limit } {
      incr band_count
      set band_width 0
    }
    incr band_width $width
    set group_width [expr { max($group_width, $band_width) }]
  }
}
set group_height [expr { $band_count * $row_height }]

# Rows by height, to place each cell on a row and in its orientation
set row_at {}
foreach row $rows {
  set box [$row getBBox]
  dict lappend row_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_orient { row_at x y width } {
  if { [dict exists $row_at $y] } {
    foreach piece [dict get $row_at $y] {
      lassign $piece left right orient
      if { $x >= $left && $x + $width <= $right } {
        return $orient
      }
    }
  }
  return ""
}

proc on_rows { row_at x y width height row_height } {
  for { set band $y } { $band < $y + $height } { incr band $row_height } {
    if { [row_orient $row_at $x $band $width] eq "" } {
      return 0
    }
  }
  return 1
}

# Group origins
# The rows stop at each macro's halo, so a grid point over a macro or its
# halo slides sideways, one site at a time and the nearer way first, until
# the whole group stands on rows. The macros are tall and narrow, so this
# is the short way out.
set origins {}
for { set row 0 } { $row < $grid_rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + ($column + 0.5) * [$core dx] / $columns - $group_width / 2.0 }]
    set y [expr { [$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows - $group_height / 2.0 }]
    set x [expr { [$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width }]
    set y [expr { [$core yMin] + round(($y - [$core yMin]) / $row_height) * $row_height }]
    set found 0
    for { set step 0 } { $step * $site_width < [$core dx] && !$found } { incr step } {
      foreach shifted [list [expr { $x + $step * $site_width }] [expr { $x - $step * $site_width }]] {
        if { [on_rows $row_at $shifted $y $group_width $group_height $row_height] } {
          lappend origins [list $shifted $y]
          set found 1
          break
        }
      }
    }
    if { !$found } {
      utl::error FLW 962 "Spare group at column $column, row $row finds no room on the rows."
    }
  }
}

# Groups
# Inputs go to the group's own tie-low, outputs stay open. The gates, the
# tie and its net are dont_touch so that repair leaves them alone. The flop
# is not, because a dont_touch flop stops the clock tree builder (ODB-0370).
set group 0
set group_centres {}
set spare_count 0
set spare_area 0
set by_master {}
foreach origin $origins {
  lassign $origin origin_x origin_y
  set tag [format "%sg%02d" $prefix $group]
  set tie_net [odb::dbNet_create $block ${tag}_low]
  set cell_x $origin_x
  set cell_y $origin_y
  foreach {kind name count} [concat [list tie $tie_master_name 1] $group_cells] {
    set master [$db findMaster $name]
    for { set index 1 } { $index <= $count } { incr index } {
      set inst_name [expr { $kind eq "tie" ? "${tag}_tie" : "${tag}_${kind}_$index" }]
      set inst [odb::dbInst_create $block $master $inst_name]
      if { $cell_x + [$master getWidth] > $origin_x + $band_limit } {
        set cell_x $origin_x
        incr cell_y $row_height
      }
      set orient [row_orient $row_at $cell_x $cell_y [$master getWidth]]
      if { $orient eq "" } {
        utl::error FLW 963 "$inst_name at ([expr { $cell_x / double($dbu) }], [expr { $cell_y / double($dbu) }]) is on no row."
      }
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [$master getWidth]
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && ($kind eq "tie" || [$iterm isInputSignal]) } {
          $iterm connect $tie_net
        }
      }
      if { $kind ne "flop" } {
        $inst setDoNotTouch 1
      }
      if { $kind ne "tie" } {
        incr spare_count
        dict incr by_master $name
      }
      incr spare_area [expr { [$master getWidth] * [$master getHeight] }]
    }
  }
  $tie_net setDoNotTouch 1
  lappend group_centres [list $tag \
    [expr { $origin_x + $group_width / 2.0 }] [expr { $origin_y + $group_height / 2.0 }]]
  incr group
}
global_connect

# Reach: Manhattan distance from each functional flop to the nearest group
set farthest 0.0
set farthest_flop ""
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cell_count
  if { ![string match SDF* [$master getName]] || [string match ${prefix}* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set nearest ""
  foreach entry $group_centres {
    lassign $entry tag group_x group_y
    set distance [expr { abs($x - $group_x) + abs($y - $group_y) }]
    if { $nearest eq "" || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $tag]
    }
  }
  if { [lindex $nearest 0] > $farthest } {
    set farthest [lindex $nearest 0]
    set farthest_flop "[$inst getName] ([lindex $nearest 1])"
  }
}

dict for {name count} $by_master {
  utl::info FLW 964 [format "Spare %-22s %4d" $name $count]
}
utl::info FLW 965 [format "%d spare cells and %d tie cells in %d groups, %.1f um2, %.2f%% of %d cells." \
  $spare_count $group $group [expr { $spare_area / double($dbu * $dbu) }] \
  [expr { 100.0 * ($spare_count + $group) / $cell_count }] $cell_count]
utl::info FLW 966 [format "Farthest functional flop from a spare group: %.1f um, %s." \
  [expr { $farthest / $dbu }] $farthest_flop]
