# After the first global placement: the scan stitch, then the spare cells,
# which stay out of the chains

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
