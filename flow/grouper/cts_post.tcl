# Top-level clock steps behind the tree

# Time the tree as built, with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)

# Clock each macro named in READ_CLOCK_MACROS ahead of the registers that
# its read data reaches (port B reads in BIST alone). A residual memory's
# read takes most of the core period, and the tree balances the macro's
# clock pins against the registers, so at 150 MHz the read fails on the 5%
# derates of the two unshared branches. Both clock pins of the macro move to
# a buffer of their own beside them, whose input joins the buffered clock net
# within reach, with room under the fanout limit, that brings the pins
# nearest READ_CLOCK_LEAD before the earliest of those registers. Inverted
# nets and nets behind a clock gate are left out. The clock's port carries
# the clock's name.
if {[info exists ::env(READ_CLOCK_MACROS)] && $::env(READ_CLOCK_MACROS) ne ""} {
    set block  [ord::get_db_block]
    set lead   $::env(READ_CLOCK_LEAD)
    set reach  [expr {$::env(READ_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
    set half   [expr {[get_property [get_clocks $::env(READ_CLOCK_NAME)] period] / 2.0}]
    set master [[ord::get_db] findMaster $::env(READ_CLOCK_CELL)]
    estimate_parasitics -placement

    # List the nets of the tree that a buffer input may join
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } else {
                incr loads
            }
        }
        if {$driver eq "" || $loads >= $::env(READ_CLOCK_FANOUT)} continue
        set arrival [get_property [sta::find_pin [$driver getName]] arrival_max_rise]
        if {$arrival eq "" || $arrival >= $half} continue

        # Follow the net back to the clock's port through buffers and
        # inverters alone
        set source $driver
        set free 0
        while {$source ne ""} {
            set cell [$source getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} break
            set upstream [[$cell findITerm A] getNet]
            if {$upstream eq "NULL"} break
            foreach port [$upstream getBTerms] {
                if {[$port getName] eq $::env(READ_CLOCK_NAME)} {
                    set free 1
                }
            }
            if {$free} break
            set source ""
            foreach term [$upstream getITerms] {
                if {[$term isOutputSignal]} {
                    set source $term
                }
            }
        }
        if {$free} {
            lappend candidates [list $net $driver $arrival]
        }
    }

    set index 0
    foreach macro [get_cells $::env(READ_CLOCK_MACROS)] {
        set name [get_full_name $macro]

        # Find the earliest register that the macro's read data reaches
        set earliest ""
        foreach end [get_fanout -from [get_pins "$name/A_DOUT* $name/B_DOUT*"] -endpoints_only -flat] {
            set clock_pin [sta::find_pin "[get_full_name [get_cells -of_objects $end]]/CLK"]
            if {$clock_pin eq ""} continue
            set arrival [get_property $clock_pin arrival_max_rise]
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
        }
        if {$earliest eq ""} {
            error "cts_post: the read data of $name reaches no register"
        }
        set target [expr {$earliest - $lead}]

        # Put the buffer between the two clock pins
        set pins {}
        set before {}
        set x 0
        set y 0
        foreach port {A_CLK B_CLK} {
            set term [$block findITerm $name/$port]
            lassign [$term getAvgXY] found px py
            set x [expr {$x + $px / 2}]
            set y [expr {$y + $py / 2}]
            lappend before [format "%s %.3f ns" $port [get_property [sta::find_pin $name/$port] arrival_max_rise]]
            lappend pins $term
        }
        set buffer [odb::dbInst_create $block $master read_clock_buffer_$index]
        set output [odb::dbNet_create $block read_clock_$index]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        foreach term $pins {
            $term disconnect
            $term connect $output
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        set probe [sta::find_pin $name/A_CLK]

        # Try the nets within reach whose drivers come nearest the target,
        # and keep the one that brings the pins nearest it
        set near {}
        foreach candidate $candidates {
            lassign $candidate net driver arrival
            lassign [$driver getAvgXY] found dx dy
            if {abs($dx - $x) + abs($dy - $y) > $reach} continue
            lappend near [list [expr {abs($arrival - $target)}] $candidate]
        }
        set near [lrange [lsort -real -index 0 $near] 0 [expr {$::env(READ_CLOCK_TRIALS) - 1}]]
        set best ""
        foreach entry $near {
            set candidate [lindex $entry 1]
            $input connect [lindex $candidate 0]
            estimate_parasitics -placement
            set arrival [get_property $probe arrival_max_rise]
            set slew [get_property [sta::find_pin read_clock_buffer_$index/A] slew_max_rise]
            puts [format "cts_post:   %s from %s: %.3f ns, buffer input slew %.3f ns" $name \
                [[lindex $candidate 0] getName] $arrival $slew]
            if {$slew <= $::env(READ_CLOCK_MAX_SLEW)
                && ($best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target))} {
                set best [list $candidate $arrival $slew]
            }
            $input disconnect
        }
        if {$best eq ""} {
            error "cts_post: no clock net within reach of $name with room for its read clock buffer"
        }
        lassign $best candidate arrival slew
        $input connect [lindex $candidate 0]
        $buffer setDoNotTouch 1
        set candidates [lsearch -all -inline -not -exact $candidates $candidate]
        puts [format "cts_post: %s (%s) clocked through %s from %s at %.3f ns, registers from %.3f ns" $name \
            [join $before ", "] [$buffer getName] [[lindex $candidate 0] getName] $arrival $earliest]
        incr index
    }
    estimate_parasitics -placement
}

# Repair behind the tree, as every level does
source $::env(CTS_REPAIR_TCL)
