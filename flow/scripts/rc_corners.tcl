# Wire parasitics at the RC corners

# Take the platform's values, then set each corner's wires again with their
# capacitance scaled as RC_CAP_SCALE gives. Sign-off extracts the slow
# corner at maximum RC and the fast one at minimum RC, so the estimates that
# repair reads must be scaled the same way, clock wires included.
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed layers take the capacitance per um (pF/um) that the kit's
# extraction gives the level's own routed wires, as LAYER_CAPACITANCE lists
# them. A layer that it leaves out keeps the platform's value.
if {![info exists ::env(LAYER_CAPACITANCE)] || [llength $::env(LAYER_CAPACITANCE)] % 2 != 0} {
    error "rc_corners: LAYER_CAPACITANCE must list layer and capacitance pairs"
}
set layer_capacitance $::env(LAYER_CAPACITANCE)
set fitted {}

set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [split [read $handle] \n]
close $handle
foreach {corner scale} $::env(RC_CAP_SCALE) {
    foreach line $platform_rc {
        if {![regexp {^\s*(set_layer_rc\s+-layer|set_wire_rc)\s} $line]} continue
        set words [regexp -all -inline {\S+} $line]
        set at [expr {[lsearch -exact $words -capacitance] + 1}]
        if {$at == 0} continue
        set capacitance [lindex $words $at]
        set layer [lindex $words [expr {[lsearch -exact $words -layer] + 1}]]
        if {[lindex $words 0] eq "set_layer_rc" && [dict exists $layer_capacitance $layer]} {
            set capacitance [dict get $layer_capacitance $layer]
            dict set fitted $layer 1
        }
        lset words $at [expr {$capacitance * $scale}]
        {*}$words -corner $corner
    }
}
foreach layer [dict keys $layer_capacitance] {
    if {![dict exists $fitted $layer]} {
        error "rc_corners: the platform sets no capacitance on $layer of LAYER_CAPACITANCE"
    }
}

# Give every via the technology LEF's resistance. The platform's values are
# a tenth of it, and they are written into the database, where the final
# extraction reads them too.
set handle [open $::env(TECH_LEF)]
set lef [read $handle]
close $handle
foreach {match layer body} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1\M} $lef] {
    if {[regexp {TYPE\s+CUT\s*;} $body] && [regexp {\n\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} {
        set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
    }
}
puts "rc_corners: layer capacitance $layer_capacitance, scaled per corner: $::env(RC_CAP_SCALE); vias at the technology LEF's resistance"
