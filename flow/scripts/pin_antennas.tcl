# Antenna figures of the abstract's pins

# Expects the routed block loaded and the abstract written to $lef_file.
# The level above checks its own wires against these figures alone, so a
# pin without them hides every gate behind it. Where the abstract gives a
# pin's gate or diffusion area, it must equal the routed database's; where
# it gives none, the database's figures are written into it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc largest_area {entries} {
    set area 0.0
    foreach entry $entries {
        set area [expr {max($area, [lindex $entry 0])}]
    }
    return $area
}

# Sum the cells' gate and diffusion areas on each pin's net, and the
# block's own metal on it by layer
set figures [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm hasDefaultAntennaModel]} {
            set gate [expr {$gate + [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]}]
        }
        set diffusion [expr {$diffusion + [largest_area [$mterm getDiffArea]]}]
    }

    set metal [dict create]
    set top_level 0
    set top_layer ""
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            set layer_name [$layer getName]
            if {![dict exists $metal $layer_name]} {
                dict set metal $layer_name 0.0
            }
            dict set metal $layer_name [expr {[dict get $metal $layer_name] + double([$shape getDX]) * [$shape getDY] / $dbu / $dbu}]
            if {[$layer getRoutingLevel] > $top_level} {
                set top_level [$layer getRoutingLevel]
                set top_layer $layer_name
            }
        }
    }
    if {$top_layer eq ""} {
        set top_layer [[[lindex [[$term getBPins] 0] getBoxes] 0] getTechLayer]
        set top_layer [$top_layer getName]
    }
    dict set figures [$term getName] [dict create direction [$term getIoType] gate $gate \
        diffusion $diffusion metal $metal layer $top_layer]
}

# Read the abstract's own figures, pin by pin. A figure given on several
# layers counts what has joined the pin up to each, so the largest is the
# pin's whole area.
set handle [open $lef_file]
set lines [split [read $handle] "\n"]
close $handle
set written [dict create]
set pin ""
foreach line $lines {
    set words [string map {; ""} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            dict set written $pin [dict create gate 0.0 diffusion 0.0 given 0]
        }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
            if {$pin eq ""} continue
            set key [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diffusion"}]
            dict set written $pin $key [expr {max([dict get $written $pin $key], [lindex $words 1])}]
            dict set written $pin given 1
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}

# Compare where the abstract gives figures, and list the pins that lack them
set disagreements 0
set missing {}
set counts [dict create INPUT 0 OUTPUT 0 INOUT 0]
dict for {pin_name pin} $figures {
    if {![dict exists $written $pin_name]} {
        error "pin_antennas: $pin_name is not in $lef_file"
    }
    set given [dict get $written $pin_name given]
    if {[dict get $pin gate] == 0 && [dict get $pin diffusion] == 0 && !$given} continue
    dict incr counts [dict get $pin direction]
    if {!$given} {
        lappend missing $pin_name
        continue
    }
    foreach key {gate diffusion} {
        set expected [dict get $pin $key]
        set found [dict get $written $pin_name $key]
        if {abs($found - $expected) > 0.001 + 0.001 * $expected} {
            puts [format "pin_antennas: %s %s area %.4f um2 in the abstract, %.4f in the routed database" \
                $pin_name $key $found $expected]
            incr disagreements
        }
    }
}
if {$disagreements > 0} {
    error "pin_antennas: $disagreements figures of $lef_file disagree with the routed database"
}

# Write the figures of the pins that lack them. The layer is the highest
# that the block's own wire of the pin uses, since the gate or diffusion
# may join the pin only there.
if {[llength $missing]} {
    set text {}
    set pin ""
    foreach line $lines {
        set words [string map {; ""} $line]
        if {[lindex $words 0] eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {[lindex $words 0] eq "PORT" && $pin in $missing} {
            set figure [dict get $figures $pin]
            set layer [dict get $figure layer]
            set metal [dict get $figure metal]
            foreach metal_layer [lsort [dict keys $metal]] {
                lappend text [format "    ANTENNAPARTIALMETALAREA %.6f LAYER %s ;" [dict get $metal $metal_layer] $metal_layer]
            }
            if {[dict get $figure diffusion] > 0} {
                lappend text [format "    ANTENNADIFFAREA %.6f LAYER %s ;" [dict get $figure diffusion] $layer]
            }
            if {[dict get $figure gate] > 0} {
                lappend text "    ANTENNAMODEL OXIDE1 ;"
                lappend text [format "    ANTENNAGATEAREA %.6f LAYER %s ;" [dict get $figure gate] $layer]
            }
            set pin ""
        }
        lappend text $line
    }
    set handle [open $lef_file w]
    puts -nonewline $handle [join $text "\n"]
    close $handle
}
puts "pin_antennas: [dict get $counts INPUT] inputs and [dict get $counts OUTPUT] outputs of\
    [dict size $figures] signal pins have antenna figures, [llength $missing] of them written here"
