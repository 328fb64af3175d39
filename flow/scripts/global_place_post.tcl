# After global placement

# Stitch the scan chains by location, once a stitching script is given
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
    source $::env(SCAN_STITCH_TCL)
}
