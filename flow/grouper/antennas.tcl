# Antenna cells at the partitions

# The partitions' abstracts give no antenna figures for their own wires, so
# the router cannot see a long top wire that ends on a gate inside a
# partition, or on a top gate driven from one. Each such net gets a diode
# beside the partition pin that it enters, or beside the top gate that it
# reaches.
global block master core
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
if {$master eq "NULL"} {
    error "antennas: no cell $::env(ANTENNA_CELL)"
}
set buffer_master [[ord::get_db] findMaster $::env(ANTENNA_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
    error "antennas: no cell $::env(ANTENNA_BUFFER_CELL)"
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ANTENNA_BUFFER_REACH) * $dbu)}]
set core [$block getCoreArea]
set gap [expr {2 * [$master getWidth]}]

proc antenna_add {name net x y} {
    set diode [odb::dbInst_create $::block $::master $name]
    [$diode findITerm A] connect $net
    set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - [$::master getWidth])}]
    set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - [$::master getHeight])}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set inputs 0
set loads 0
set buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp {^u_if[0-9]+$} [$inst getName]]} continue
    set outline [$inst getBBox]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$term getBBox]

        # Put a diode outside the edge that holds an input pin
        if {[$term isInputSignal]} {
            set x [$pin xMin]
            set y [$pin yMin]
            if {[$pin xMin] - [$outline xMin] < [$outline yMax] - [$pin yMax] \
                    && [$pin xMin] - [$outline xMin] < [$pin yMin] - [$outline yMin]} {
                set x [expr {[$outline xMin] - $gap - [$master getWidth]}]
            } elseif {[$pin yMin] - [$outline yMin] <= [$outline yMax] - [$pin yMax]} {
                set y [expr {[$outline yMin] - $gap - [$master getHeight]}]
            } else {
                set y [expr {[$outline yMax] + $gap}]
            }
            # A diode can still reach the long wire only through a higher
            # metal, which leaves the pin unprotected while the lower one is
            # made. A buffer beside the pin ends a wire from afar there.
            set driver [$net getFirstDriverInst]
            if {$driver ne "NULL" && [[$driver getMaster] getType] ne "BLOCK" && [$net getSigType] ne "CLOCK"} {
                lassign [$driver getLocation] driver_x driver_y
                if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
                    set buffer [odb::dbInst_create $block $buffer_master partition_input_buffer_$buffers]
                    set feed [odb::dbNet_create $block partition_input_$buffers]
                    $term disconnect
                    [$buffer findITerm A] connect $net
                    [$buffer findITerm X] connect $feed
                    $term connect $feed
                    set net $feed
                    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
                        [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
                    $buffer setPlacementStatus PLACED
                    $buffer setDoNotTouch 1
                    incr buffers
                }
            }
            antenna_add partition_antenna_in_$inputs $net $x $y
            incr inputs
            continue
        }

        # Put a diode beside every top gate that an output drives
        if {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] getType] eq "BLOCK"} continue
                lassign [[$load getInst] getLocation] x y
                antenna_add partition_antenna_load_$loads $net $x $y
                incr loads
            }
        }
    }
}
puts "antennas: $inputs diodes beside partition inputs, $loads beside the gates that the partitions drive, $buffers buffers at inputs driven from over $::env(ANTENNA_BUFFER_REACH) um"

global_connect
detailed_placement
check_placement -verbose
