# Scan stitching run again on a placed DEF, to show its checks failing on a
# bad input
# Environment: DEF and SCAN_CHAINS_CORE

source [file join [file dirname [info script]] asap7_views.tcl]

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] .. flow scan_stitch.tcl]
