# Clock tree report at one corner

set out    $::env(REPORT_DIR)
set stage  $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
file mkdir $out

# Load this corner alone, as sign-off does
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} elseif {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Walk each clock from its port through buffers, inverters and gates down
# to the clock pins of registers and memories
set block [ord::get_db_block]
proc clock_walk {net sinks_name network_name} {
    upvar $sinks_name sinks $network_name network
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst   [$term getInst]
        set master [$inst getMaster]
        set name   "[$inst getName]/[[$term getMTerm] getName]"

        # Antenna diodes on clock nets are loads, not sinks
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        set outputs {}
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend outputs $other
            }
        }
        set sequential [expr {[$master getType] eq "BLOCK" || [$master findMTerm Q] ne "NULL" || [$master findMTerm SCD] ne "NULL"}]
        if {$sequential || [llength $outputs] == 0} {
            lappend sinks $name
        } else {
            lappend network $name
            foreach output $outputs {
                lappend network "[$inst getName]/[[$output getMTerm] getName]"
                clock_walk [$output getNet] sinks network
            }
        }
    }
}

set figures [open $out/$stage.clocks_$corner.figures w]
puts $figures "stage $stage"
puts $figures "corner $corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} continue
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$port eq "NULL"} continue
    set sinks {}
    set network {}
    clock_walk [$port getNet] sinks network

    # Arrival of the rising edge at each sink, midway between early and late
    set registers {}
    set memories {}
    set slew_sinks 0.0
    set slew_network 0.0
    foreach pin_name $sinks {
        set pin [get_pins $pin_name]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        set arrival [expr {($late + $early) / 2.0}]
        set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend memories [list $arrival $pin_name]
        } else {
            lappend registers [list $arrival $pin_name]
        }
        set slew_sinks [expr {max($slew_sinks, [get_property $pin slew_max])}]
    }
    foreach pin_name $network {
        set slew_network [expr {max($slew_network, [get_property [get_pins $pin_name] slew_max])}]
    }
    if {[llength $registers] == 0} continue
    set registers [lsort -real -index 0 $registers]
    set times [lmap entry $registers {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set first [lindex $registers 0]
    set last  [lindex $registers end]
    puts $figures "clock $name"
    puts $figures "register_pins [llength $registers]"
    puts $figures "network_pins [llength $network]"
    puts $figures "latency_min_ns [format %.3f [lindex $first 0]] [lindex $first 1]"
    puts $figures "latency_max_ns [format %.3f [lindex $last 0]] [lindex $last 1]"
    puts $figures "latency_mean_ns [format %.3f $mean]"
    puts $figures "latency_spread_ns [format %.3f [expr {[lindex $last 0] - [lindex $first 0]}]]"
    foreach entry [lsort -real -index 0 $memories] {
        puts $figures "memory_pin_ns [format %.3f [lindex $entry 0]] from_mean [format %+.3f [expr {[lindex $entry 0] - $mean}]] [lindex $entry 1]"
    }
    puts $figures "slew_max_sink_ns [format %.3f $slew_sinks]"
    puts $figures "slew_max_network_ns [format %.3f $slew_network]"
}
close $figures

# Keep the tool's own skew report beside it
report_clock_skew -digits 3 > $out/$stage.skew_$corner.rpt
report_clock_skew -hold -digits 3 >> $out/$stage.skew_$corner.rpt
puts "report_clocks: [exec cat $out/$stage.clocks_$corner.figures]"
