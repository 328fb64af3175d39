# Scan chain definition of a routed level

read_db $::env(STAGE_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set design $::env(SCAN_DESIGN)
set enable $::env(SCAN_ENABLE)
set in_port  scan_in
set out_port scan_out
set hop_limit 150.0
set balance   0.02

# A level ends its chains on a lockup latch, unless it hands them to the
# scan outputs from a flop, as the top does
set end_element latch
if {[info exists ::env(SCAN_END)] && $::env(SCAN_END) ne ""} {
    set end_element $::env(SCAN_END)
}

# Read the segments of the partitions that the chains pass through: their
# flop counts and whether each passes the data on inverted
set segments [dict create]
if {[info exists ::env(SCAN_PARTITION_CHAINS_FILE)] && $::env(SCAN_PARTITION_CHAINS_FILE) ne ""} {
    set handle [open $::env(SCAN_PARTITION_CHAINS_FILE)]
    set segment ""
    while {[gets $handle line] >= 0} {
        set words [split [string trim $line]]
        switch -- [lindex $words 0] {
            chain {
                set segment [lindex $words 1]
                dict set segments $segment [list [lindex $words 4] 0]
            }
            flop - lockup {
                if {[lindex $words 4] eq "inverted"} {
                    lassign [dict get $segments $segment] count inversions
                    dict set segments $segment [list $count [expr {$inversions + 1}]]
                }
            }
        }
    }
    close $handle
    puts "write_scan_chains: [dict size $segments] partition segments from $::env(SCAN_PARTITION_CHAINS_FILE)"
}

proc chain_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Tell a repeater on a chain by its single input and output: buffer,
# delay cell, inverter, or none
proc chain_repeater {inst} {
    set master [$inst getMaster]
    set outputs 0
    set inputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        if {[$term getIoType] eq "OUTPUT"} { incr outputs }
        if {[$term getIoType] eq "INPUT"} { incr inputs }
    }
    if {$inputs != 1 || $outputs != 1 || [$master findMTerm Q] ne "NULL"} {
        return ""
    }
    if {[string match *inv* [$master getName]]} {
        return inverter
    }
    if {[string match *buf* [$master getName]] || [string match *dly* [$master getName]]} {
        return buffer
    }
    return ""
}

# Find the next chain element behind a net, through buffers, delay cells
# and inverters: a scan flop's SCD, a lockup latch's D or the scan output
# port, each with the number of inversions on the way
proc chain_next {net out_port} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry current inversions
        foreach term [$current getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [string match "$out_port\\\[*" [$term getName]]} {
                lappend found [list port $term $inversions]
            }
        }
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set pin  [[$term getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {[string match "scan_in\\\[*" $pin] && [[$inst getMaster] getType] eq "BLOCK"} {
                lappend found [list partition $term $inversions]
            } elseif {$pin eq "D" && [string match *lockup* [$inst getName]]} {
                lappend found [list lockup $inst $inversions]
            } elseif {[set kind [chain_repeater $inst]] ne ""} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [list [$other getNet] [expr {$inversions + ($kind eq "inverter")}]]
                    }
                }
            }
        }
    }
    return $found
}

# Trace each chain from its scan input
set text {}
set failures 0
set lengths {}
set chain 0
while {[set start [$block findBTerm "$in_port\[$chain\]"]] ne "NULL"} {
    set out_name "$out_port\[$chain\]"
    set net [$start getNet]
    set box [$start getBBox]
    set where [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set from_latch 0
    set last_kind port
    set flops 0
    set partitions 0
    set latches 0
    set longest 0.0
    set elements {}
    while 1 {
        set next [chain_next $net $out_port]
        if {[llength $next] != 1} {
            puts "write_scan_chains: chain $chain has [llength $next] next elements after $flops flops"
            incr failures
            break
        }
        lassign [lindex $next 0] kind object inversions
        set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
        if {$kind eq "port"} {
            if {$polarity ne "true"} {
                puts "write_scan_chains: chain $chain reaches its scan output inverted"
                incr failures
            }
            if {[$object getName] ne $out_name} {
                puts "write_scan_chains: chain $chain reaches [$object getName], not $out_name"
                incr failures
            }
            if {$end_element eq "latch" && !$from_latch} {
                puts "write_scan_chains: chain $chain reaches its scan output from no lockup latch"
                incr failures
            }
            if {$end_element eq "flop" && $last_kind ne "flop"} {
                puts "write_scan_chains: chain $chain reaches its scan output from no flop"
                incr failures
            }
            break
        }
        if {$kind eq "partition"} {
            set pin [[$object getMTerm] getName]
            set inst [$object getInst]
            regexp {\[([0-9]+)\]} $pin -> segment
            set box [$object getBBox]
            set here [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            if {!$from_latch} {
                puts "write_scan_chains: chain $chain enters [$inst getName] $pin from no lockup latch"
                incr failures
            }
            if {![dict exists $segments $segment]} {
                puts "write_scan_chains: chain $chain enters [$inst getName] $pin, whose segment is not known"
                incr failures
                break
            }
            lassign [dict get $segments $segment] count inside
            set polarity [expr {($inversions + $inside) % 2 ? "inverted" : "true"}]
            incr flops $count
            incr partitions
            lappend elements [format "partition %d %s %s %s %.2f %.2f" $count [$inst getName] $segment $polarity {*}$here]
            set out_term [$inst findITerm "scan_out\[$segment\]"]
            set box [$out_term getBBox]
            set where [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            set from_latch 1
            set last_kind partition
            set net [$out_term getNet]
            if {$net eq "NULL"} {
                puts "write_scan_chains: chain $chain leaves [$inst getName] scan_out\[$segment\] on no net"
                incr failures
                break
            }
            continue
        }
        set here [chain_center $object]
        set hop [expr {abs([lindex $here 0] - [lindex $where 0]) + abs([lindex $here 1] - [lindex $where 1])}]
        if {!$from_latch} {
            set longest [expr {max($longest, $hop)}]
        }
        if {$kind eq "flop"} {
            incr flops
            lappend elements [format "flop %d %s %s %s %.2f %.2f" $flops [$object getName] [[$object getMaster] getName] \
                $polarity {*}$here]
        } else {
            incr latches
            lappend elements [format "lockup - %s %s %s %.2f %.2f" [$object getName] [[$object getMaster] getName] \
                $polarity {*}$here]
        }
        set from_latch [expr {$kind eq "lockup"}]
        set last_kind $kind
        set where $here
        set net [[$object findITerm Q] getNet]
        if {$flops + $latches > 100000} {
            puts "write_scan_chains: chain $chain loops"
            incr failures
            break
        }
    }
    lappend lengths $flops
    lappend text "chain $chain $in_port\[$chain\] $out_name $flops"
    lappend text {*}$elements
    lappend text "end"
    puts [format "write_scan_chains: chain %d: %d flops, %d lockup latches, %d partition segments, longest hop from no lockup latch %.1f um" \
        $chain $flops $latches $partitions $longest]
    if {$longest > $hop_limit} {
        puts [format "write_scan_chains: chain %d hops %.1f um from no lockup latch, over %.0f um" $chain $longest $hop_limit]
        incr failures
    }
    incr chain
}
if {$chain == 0} {
    puts "write_scan_chains: no port $in_port\[0\]"
    exit 1
}

# Write the definition
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set spread [expr {max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
set handle [open $::env(SCAN_CHAINS_FILE) w]
puts $handle "# Scan chains of $design, written by flow/scripts/write_scan_chains.tcl"
puts $handle "# from [file tail $::env(STAGE_ODB)]. Do not edit."
puts $handle "#"
puts $handle "# Each chain shifts on the rising edge of its flops' clock while the"
puts $handle "# enable is at the given value. A chain lists its elements from scan"
puts $handle "# input to scan output: 'flop N NAME CELL POLARITY X Y' is the Nth shift"
puts $handle "# stage, and 'lockup - NAME CELL POLARITY X Y' a latch that is open while"
puts $handle "# the clock is low, which passes the data on within the same shift cycle."
puts $handle "# 'partition N INST SEGMENT POLARITY X Y' is segment SEGMENT of a hardened"
puts $handle "# partition, N flops from its scan input pin at X Y to its scan output pin"
puts $handle "# of the same index. The length in a chain's header counts these flops."
puts $handle "# POLARITY is 'inverted' where the data reaches the element through an"
puts $handle "# odd number of inverters from the element before it, else 'true'. Names"
puts $handle "# are those of the DEF, positions the cell centres in um."
puts $handle "design $design"
puts $handle "scan_enable $enable 1"
puts $handle "chains $chain"
foreach line $text {
    puts $handle $line
}
close $handle
puts [format "write_scan_chains: %d chains of %d to %d flops, largest departure from the mean %.2f%%, %s" \
    $chain [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {100 * $spread}] $::env(SCAN_CHAINS_FILE)]
if {$spread > $balance} {
    puts [format "write_scan_chains: the chains depart from their mean length by over %.0f%%" [expr {100 * $balance}]]
    incr failures
}
if {$failures > 0} {
    puts "write_scan_chains: FAILED with $failures faults"
    exit 1
}
