# After global placement: spare cells first, then the scan chains, which
# leave the spare flops out

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
