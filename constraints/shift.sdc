# Lesath-NLEC scan shift mode (times in ps, capacitance in fF)
set sdc_dir [file dirname [info script]]
# Both clocks shift at 100 MHz in either speed grade. The crossings keep
# the grade's functional core period (see the functional mode).
if {![info exists ::lesath_core_period]} { set ::lesath_core_period 1000 }
set core_period 10000
set ring_period 10000

source /opt/signoff/sdc.tcl
source [file join $sdc_dir clocks.sdc]

# Scan shift holds scan_en high, so every scan flop takes SI and every
# lane clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir derates.sdc]
source [file join $sdc_dir fir.sdc]
source [file join $sdc_dir ffe.sdc]
source [file join $sdc_dir ring.sdc]
source [file join $sdc_dir south.sdc]
source [file join $sdc_dir crossings.sdc]
source [file join $sdc_dir neighbours.sdc]
