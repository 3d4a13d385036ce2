# After global placement: the square's spare grid first, then the scan chains
# of the 2:1 block's script, which leave the spare flops out

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]
