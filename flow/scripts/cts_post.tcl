# Timing repair behind the clock tree

# Read the constraints again with the tree built. The clocks are then
# propagated, and the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)

# Clock the first flop of each scan chain one buffer late. Its scan data
# comes from the top's lockup latch late in the cycle and meets a setup
# time of 0.33 ns at the slow corner, while the flop's own outputs have
# nanoseconds to spare.
if {[info exists ::env(SCAN_HEAD_CLOCK_CELL)] && $::env(SCAN_HEAD_CLOCK_CELL) ne ""} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(SCAN_HEAD_CLOCK_CELL)]
    set heads  0
    foreach term [$block getBTerms] {
        if {![string match "$::env(SCAN_IN_PORT)\\\[*" [$term getName]]} continue

        # Follow the port through its buffers to the scan data pin
        set nets [list [$term getNet]]
        set flop ""
        while {[llength $nets] > 0 && $flop eq ""} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "SCD"} {
                    set flop $inst
                } elseif {[string match *buf* [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
        if {$flop eq ""} {
            error "cts_post: [$term getName] reaches no scan flop"
        }

        # Put the buffer between the flop and its clock net
        set clock_term [$flop findITerm CLK]
        set clock_net  [$clock_term getNet]
        set buffer [odb::dbInst_create $block $master scan_head_clock_buffer_$heads]
        set net [odb::dbNet_create $block scan_head_clock_$heads]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm X] connect $net
        $clock_term disconnect
        $clock_term connect $net
        lassign [$flop getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr heads
    }
    global_connect
    puts "cts_post: the clocks of $heads chain heads go through one $::env(SCAN_HEAD_CLOCK_CELL)"
}

# Remove the cells that placement repair left driving nothing before repair
# reads hold. Their inputs load nets on hold paths, and a removal after
# repair takes up to 0.05 ns of hold that it had counted on.
if {[info exists ::env(CTS_REMOVE_UNLOADED)] && $::env(CTS_REMOVE_UNLOADED)} {
    source [file join [file dirname [info script]] unloaded.tcl]
    puts "cts_post: removed [remove_unloaded] cells that drive nothing"
}
estimate_parasitics -placement

# Repair setup and hold, then legalize what the repair added. The repair
# moves no cells, since the scan chains are stitched by placement and a
# move of up to 120 um, toward a port or off a sagging rail, broke the
# 150 um limit on a chain's hop.
repair_timing_helper -skip_cell_moves
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
