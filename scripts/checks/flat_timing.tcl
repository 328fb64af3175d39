# Flat timing of one mode at one corner

set top    $::env(FLAT_TOP)
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out
set name ${mode}_$corner
puts "flat_timing: $top, mode $mode, corner $corner"

# Read this corner's libraries alone, as sign-off does
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Link the levels: each partition netlist stands under its instances
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $top

# Read the parasitics of each level, the partitions' by their instance path
if {$::env(FLAT_SPEF) ne ""} {
    puts "flat_timing: parasitics of $top from $::env(FLAT_SPEF)"
    read_spef $::env(FLAT_SPEF)
}
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    puts "flat_timing: parasitics of $instance from $spef"
    read_spef -path $instance $spef
}

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Check that every net of the layout has its parasitics
report_parasitic_annotation > $out/$name.annotation.rpt

# Report slack and the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/$name.hold.rpt
check_setup -verbose > $out/$name.check_setup.rpt

set figures [open $out/$name.figures w]
puts $figures "top $top"
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "sdc $::env(FLAT_SDC)"
puts $figures "setup_wns_ns [format %.4f [worst_slack -max]]"
puts $figures "setup_tns_ns [format %.4f [total_negative_slack -max]]"
puts $figures "hold_wns_ns [format %.4f [worst_slack -min]]"
puts $figures "hold_tns_ns [format %.4f [total_negative_slack -min]]"

# Measure the clock arrival at every rising-edge register of each clock,
# midway between early and late, partitions included
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        lappend arrivals [list [expr {($late + $early) / 2.0}] [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0} {
        puts $figures "clock $clock_name registers 0"
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts $figures [format "clock %s registers %d min_ns %.4f max_ns %.4f spread_ns %.4f earliest %s latest %s" \
        $clock_name [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
}

# Measure the slew at every pin of each clock network: buffers, gates and
# register clock pins. The walk starts from the source's net, because from a
# port it stops at the first hierarchical pin.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [get_property $clock sources] {
        set pins [concat [list $pin] [get_fanout -from [get_nets -of_objects $pin] -trace_arcs all]]
        foreach other $pins {
            if {![sta::is_clock $other]} continue
            incr count
            set slew [get_property $other slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $other]
            }
        }
    }
    puts $figures [format "clock_slew %s pins %d max_ns %.4f at %s" $clock_name $count $worst $worst_pin]
}
close $figures
puts "flat_timing: [exec cat $out/$name.figures]"
