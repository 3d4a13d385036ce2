# Picture of a patched layout with its spare cells marked by use
# Environment: SPARE_DEF, USED_SPARES, SPARE_GRADE and SPARE_PICTURE

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# Used spares, as the patch listed them
if {![file readable $::env(USED_SPARES)]} {
  utl::error FLW 970 "No list of used spares at $::env(USED_SPARES)."
}
set channel [open $::env(USED_SPARES)]
set text [string trim [read $channel]]
close $channel
if {$text eq ""} {
  utl::error FLW 971 "$::env(USED_SPARES) lists no spare."
}
set listed [split $text "\n"]

# A spare is in use when a signal pin is on a net other than its group's
# tie-low net, which holds the inputs of every free spare.
proc in_use {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}
        && ![regexp {^spare_g[0-9]+_low$} [$net getName]]} {
      return 1
    }
  }
  return 0
}

set used {}
foreach name $listed {
  if {![regexp {^spare_g[0-9]+_} $name] || [string match *_tie $name]} {
    utl::error FLW 975 "$name in $::env(USED_SPARES) is not a spare cell."
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "Used spare $name is not in $::env(SPARE_DEF)."
  }
  if {![in_use $inst]} {
    utl::error FLW 973 "Used spare $name is connected only to its group's tie in $::env(SPARE_DEF)."
  }
  dict set used $name 1
}

# Spares by use
# The stage's timing repair can split a net behind a free spare buffer after
# the list was written, so a connected spare that the list lacks is drawn in
# a colour of its own.
set groups {used {} repair {} free {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g[0-9]+_} $name] || [string match *_tie $name]} {
    continue
  }
  if {[dict exists $used $name]} {
    dict lappend groups used $name
  } elseif {[in_use $inst]} {
    dict lappend groups repair $name
  } else {
    dict lappend groups free $name
  }
}
set spare_count [expr {[llength [dict get $groups used]] + [llength [dict get $groups repair]]
  + [llength [dict get $groups free]]}]
utl::info FLW 974 [format "Spares of %s: %d used as listed, %d taken by the repair, %d free, of %d." \
  $::env(SPARE_GRADE) [llength [dict get $groups used]] [llength [dict get $groups repair]] \
  [llength [dict get $groups free]] $spare_count]

# Drawing
# Highlights and labels exist only while the GUI runs, so the drawing is
# done inside gui::show, which the batch session starts offscreen.
proc draw {groups spare_count} {
  set block [ord::get_db_block]

  # OpenROAD's highlight groups have fixed colours: 1 is yellow, 3 magenta
  # and 7 blue.
  set colours {used 1 repair 3 free 7}
  dict for {group names} $groups {
    foreach name $names {
      gui::highlight_inst $name [dict get $colours $group]
    }
  }

  # Title and legend in a band above the die
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($dbu)}]
  set bottom [expr {[$die yMin] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]
  set band 9.0
  set legend [format "%s, patched: %d spares used as listed (yellow)" $::env(SPARE_GRADE) \
    [llength [dict get $groups used]]]
  if {[llength [dict get $groups repair]]} {
    append legend [format ", %d taken by the timing repair (magenta)" [llength [dict get $groups repair]]]
  }
  append legend [format ", %d free (blue), of %d" [llength [dict get $groups free]] $spare_count]
  gui::add_label [expr {$left + 1.0}] [expr {$top + $band / 2}] $legend "left center" white 14

  # Only the die, the macros and the spares are drawn, because the base's
  # cells and wires would hide the marks.
  gui::set_display_controls Nets/* visible false
  gui::set_display_controls Instances/StdCells/* visible false
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Misc/Instances/Names visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1500 -area [list $left $bottom $right [expr {$top + $band}]] $::env(SPARE_PICTURE)
}

gui::show [list draw $groups $spare_count] false
