# Slack at named endpoints

source [file dirname [info script]]/spef_corner.tcl
set out $::env(REPORT_DIR)
file mkdir $out

# One corner per session, with the extraction at that corner's RC
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set corner $::env(REPORT_CORNER)
read_spef [corner_spef $::env(REPORT_SPEF) [corner_scale $::env(RC_CAP_SCALE) $corner] \
    $out/$::env(REPORT_NAME).$corner.spef]

# Setup and hold slack at each endpoint, with the worst path to it
set handle [open $out/$::env(REPORT_NAME).$corner.figures w]
foreach pin $::env(REPORT_PINS) {
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    puts $handle "$pin setup [format %.3f $setup] hold [format %.3f $hold]"
    puts "report_endpoints: $::env(REPORT_NAME) $corner $pin setup [format %.3f $setup] hold [format %.3f $hold]"
    report_checks -to [get_pins $pin] -path_delay max -fields {capacitance slew fanout} -digits 3 \
        >> $out/$::env(REPORT_NAME).$corner.paths.rpt
    report_checks -to [get_pins $pin] -path_delay min -digits 3 >> $out/$::env(REPORT_NAME).$corner.paths.rpt
}
close $handle
file delete $out/$::env(REPORT_NAME).$corner.spef
