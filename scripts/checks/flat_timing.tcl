# Flat timing of one mode at one corner

set top    $::env(FLAT_TOP)
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out
# The constraints are read at global level and set variables of their own
# (name among them), so the session is named by a variable that they do not set
set session ${mode}_$corner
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

# Read the parasitics of each level at this corner's RC, the partitions'
# by their instance path, and note the capacitance unit of each file, which
# carries the corner's scaling
set parasitics {}
foreach {scope spef} [concat [list $top $::env(FLAT_SPEF)] $::env(FLAT_BLOCK_SPEFS)] {
    set unit none
    set handle [open $spef]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit] || [string match {\*NAME_MAP*} $line]} break
    }
    close $handle
    puts "flat_timing: parasitics of $scope from $spef, capacitance unit $unit pF"
    if {$scope eq $top} {
        read_spef $spef
    } else {
        read_spef -path $scope $spef
    }
    lappend parasitics [list $scope $unit $spef]
}

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Count the drivers without parasitics, apart from those whose net has no
# load, which repair leaves behind and the router never wires. A name that
# is not found counts as loaded.
report_parasitic_annotation -report_unannotated > $out/$session.annotation.rpt
set handle [open $out/$session.annotation.rpt]
set annotation {}
set kind ""
while {[gets $handle line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        dict set annotation $kind [list $count 0 ""]
        continue
    }
    set pin [string trim $line]
    if {$kind eq "" || $pin eq ""} continue
    set driver [get_pins -quiet $pin]
    if {[llength $driver] == 0} {
        set driver [get_ports -quiet $pin]
    }
    set loads 1
    if {[llength $driver] == 1} {
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]]
    }
    if {$loads > 0} {
        lassign [dict get $annotation $kind] count loaded first
        if {$first eq ""} {
            set first $pin
        }
        dict set annotation $kind [list $count [incr loaded] $first]
    }
}
close $handle

# Report slack and the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/$session.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/$session.hold.rpt
check_setup -verbose > $out/$session.check_setup.rpt

# List every failing endpoint, with its worst path's start
foreach {check side} {setup max hold min} {
    set handle [open $out/$session.$check.failing w]
    foreach path [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 \
                      -sort_by_slack] {
        puts $handle [format "%.4f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                          [get_full_name [get_property $path endpoint]]]
    }
    close $handle
}

set figures [open $out/$session.figures w]
puts $figures "top $top"
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "sdc $::env(FLAT_SDC)"
puts $figures "core_period_ns [format %.4f [get_property [get_clocks clk] period]]"
foreach entry $parasitics {
    puts $figures "parasitics [join $entry]"
}
foreach {kind key} {unannotated unannotated "partially unannotated" partially_unannotated} {
    if {[dict exists $annotation $kind]} {
        lassign [dict get $annotation $kind] count loaded first
        puts $figures "${key}_drivers $count loaded $loaded first [expr {$first eq {} ? {-} : $first}]"
    }
}
puts $figures "setup_wns_ns [format %.4f [worst_slack -max]]"
puts $figures "setup_tns_ns [format %.4f [total_negative_slack -max]]"
puts $figures "hold_wns_ns [format %.4f [worst_slack -min]]"
puts $figures "hold_tns_ns [format %.4f [total_negative_slack -min]]"

# Name the worst path of each check
foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} continue
    puts $figures [format "worst %s slack_ns %.4f from %s to %s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Measure the clock arrival at every rising-edge register of each clock,
# midway between early and late, partitions and memories included. A clock
# pin that the clock does not reach has no finite arrival, and is counted
# apart.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    set memory_pins 0
    set unreached 0
    set unreached_pin -
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]
            || abs($late) > 1e6 || abs($early) > 1e6} {
            if {[incr unreached] == 1} {
                set unreached_pin [get_full_name $pin]
            }
            continue
        }
        lappend arrivals [list [expr {($late + $early) / 2.0}] [get_full_name $pin]]
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
            incr memory_pins
        }
    }
    if {[llength $arrivals] == 0} {
        puts $figures "clock $clock_name registers 0 memory_pins 0 unreached $unreached unreached_pin $unreached_pin"
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts $figures [format "clock %s registers %d memory_pins %d unreached %d unreached_pin %s min_ns %.4f max_ns %.4f spread_ns %.4f earliest %s latest %s" \
        $clock_name [llength $arrivals] $memory_pins $unreached $unreached_pin $earliest $latest \
        [expr {$latest - $earliest}] $earliest_pin $latest_pin]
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
puts "flat_timing: [exec cat $out/$session.figures]"
