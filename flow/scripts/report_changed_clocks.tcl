# Slack of the paths at changed clock pins

source [file dirname [info script]]/spef_corner.tcl
set out $::env(REPORT_DIR)
file mkdir $out

# One corner per session, with the extraction at that corner's RC, and the
# mode's constraints at the grade that the environment gives
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set corner $::env(REPORT_CORNER)
set name $::env(REPORT_NAME)
read_spef [corner_spef $::env(REPORT_SPEF) [corner_scale $::env(RC_CAP_SCALE) $corner] $out/$name.$corner.spef]

proc slack_text {value} {
    if {$value == "" || abs($value) > 1e20} {
        return ""
    }
    return [format %.3f $value]
}

# Worst slack at each endpoint of the paths that a clock pin launches
proc launched {pin delay} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -from [get_pins $pin] -path_delay $delay -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    return $slacks
}

# The pairs of clock pin and capture pins, from the environment or, one
# pair a line, from a file
set changed $::env(REPORT_CHANGED)
if {[info exists ::env(REPORT_CHANGED_FILE)] && $::env(REPORT_CHANGED_FILE) ne ""} {
    set list [open $::env(REPORT_CHANGED_FILE)]
    while {[gets $list line] >= 0} {
        if {[llength $line] > 1} {
            lappend changed [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $list
}
if {[llength $changed] == 0} {
    error "report_changed_clocks: no changed clock pin"
}
set handle [open $out/$name.$corner.csv w]
puts $handle "kind,clock_pin,pin,setup_ns,hold_ns"
set count 0
foreach {clock_pin capture_pins} $changed {
    # Paths that the clock pin launches, by endpoint
    set setup [launched $clock_pin max]
    set hold [launched $clock_pin min]
    foreach endpoint [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
        puts $handle "launch,$clock_pin,$endpoint,[slack_text [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : {}}]],[slack_text [expr {[dict exists $hold $endpoint] ? [dict get $hold $endpoint] : {}}]]"
        incr count
    }
    report_checks -from [get_pins $clock_pin] -path_delay max -fields {capacitance slew fanout} -digits 3 \
        >> $out/$name.$corner.paths.rpt

    # Paths that it captures, at the instance's data pins
    foreach pin [get_pins $capture_pins] {
        set setup [slack_text [get_property $pin slack_max]]
        set hold [slack_text [get_property $pin slack_min]]
        if {$setup == "" && $hold == ""} {
            continue
        }
        puts $handle "capture,$clock_pin,[get_full_name $pin],$setup,$hold"
        incr count
    }
    report_checks -to [get_pins $capture_pins] -path_delay max -fields {capacitance slew fanout} -digits 3 \
        >> $out/$name.$corner.paths.rpt
    report_checks -to [get_pins $capture_pins] -path_delay min -digits 3 >> $out/$name.$corner.paths.rpt
}
close $handle
file delete $out/$name.$corner.spef
puts "report_changed_clocks: $name $corner, $count paths, $out/$name.$corner.csv"
