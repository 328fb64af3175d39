# Buffers at the partitions' inputs

# The partitions' abstracts carry their pins' antenna figures, so the
# router's own repair protects the gates behind a partition input and the
# top gates that a partition drives. A long top wire into a partition input
# is still cut short by a buffer just outside the pin, because a diode there
# would join the wire only through a higher metal and leave the pin
# unprotected while the lower one is made.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(ANTENNA_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
    error "antennas: no cell $::env(ANTENNA_BUFFER_CELL)"
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ANTENNA_BUFFER_REACH) * $dbu)}]
set core [$block getCoreArea]
set gap [expr {2 * [$buffer_master getWidth]}]

set inputs 0
set buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp {^u_if[0-9]+$} [$inst getName]]} continue
    set outline [$inst getBBox]
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        incr inputs

        # Take the spot just outside the edge that holds the pin
        set pin [$term getBBox]
        set x [$pin xMin]
        set y [$pin yMin]
        if {[$pin xMin] - [$outline xMin] < [$outline yMax] - [$pin yMax] \
                && [$pin xMin] - [$outline xMin] < [$pin yMin] - [$outline yMin]} {
            set x [expr {[$outline xMin] - $gap - [$buffer_master getWidth]}]
        } elseif {[$pin yMin] - [$outline yMin] <= [$outline yMax] - [$pin yMax]} {
            set y [expr {[$outline yMin] - $gap - [$buffer_master getHeight]}]
        } else {
            set y [expr {[$outline yMax] + $gap}]
        }

        # Buffer the pin when its driver is a top cell beyond reach
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || [[$driver getMaster] getType] eq "BLOCK"} continue
        lassign [$driver getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} continue
        set buffer [odb::dbInst_create $block $buffer_master partition_input_buffer_$buffers]
        set feed [odb::dbNet_create $block partition_input_$buffers]
        $term disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $feed
        $term connect $feed
        $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
            [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr buffers
    }
}
puts "antennas: $buffers buffers at the $inputs partition inputs driven from over $::env(ANTENNA_BUFFER_REACH) um"

global_connect
detailed_placement
check_placement -verbose
