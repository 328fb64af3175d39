# After global placement

# Stitch the scan chains by location, once a stitching script is given
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
    source $::env(SCAN_STITCH_TCL)
}

# Share the tie cells by location, the lockup latches' ties included
if {[info exists ::env(TIE_SHARE_TCL)] && $::env(TIE_SHARE_TCL) ne ""} {
    source $::env(TIE_SHARE_TCL)
}
