# Lesath-NLEC functional mode (times in ps, capacitance in fF)
set sdc_dir [file dirname [info script]]
# The core period is the speed grade's: 1000 ps for the 1.0 GHz grade, or
# the value of lesath_core_period where the run sets it ahead of this file
# (the fast grade's sign-off mode variables, and the first line of its
# flattened flow SDC).
if {![info exists ::lesath_core_period]} { set ::lesath_core_period 1000 }
set core_period $::lesath_core_period
set ring_period 8000

source /opt/signoff/sdc.tcl
source [file join $sdc_dir clocks.sdc]

# Scan shift is off in functional mode: the scan flops take D and the lane
# clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir derates.sdc]
source [file join $sdc_dir fir.sdc]
source [file join $sdc_dir ffe.sdc]
source [file join $sdc_dir ring.sdc]
source [file join $sdc_dir south.sdc]
source [file join $sdc_dir crossings.sdc]
source [file join $sdc_dir neighbours.sdc]
