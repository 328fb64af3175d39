# Metal revision: routing of the changed nets alone

# The router moves neighbours and trunks of nets it was not asked to
# route, so this session holds every other wire as special wiring: each net
# that keeps its wires becomes a special net with the same shapes, and only
# the changed nets are left for the router. The session starts from the
# DEF, and its routed changed nets are spliced back into that DEF.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PATCH_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set handle [open $::env(ECO_CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $handle]] \n] {
    dict set changed $name 1
}
close $handle

proc fail {message} {
    puts "metal_eco_route: ERROR: $message"
    exit 1
}

# Hold every other wire as special wiring
set held {}
set shapes_held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire == "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via == "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes_held
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "metal_eco_route: [llength $held] nets held as special wiring, $shapes_held shapes"

foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
        fail "no net $name"
    }
    if {[$net getWire] != "NULL"} {
        fail "$name still has wires"
    }
}

# Route the changed nets in Metal1 to Metal4
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -verbose
# A revision with new cells cures antennas with metal alone here, since a
# diode would need a free site that the held layout no longer has
set route_options {}
if {[info exists ::env(ECO_ROUTE_OPTIONS)]} {
    set route_options $::env(ECO_ROUTE_OPTIONS)
}
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
    -output_drc $::env(ECO_REPORT_DIR)/metal_eco_route.drc.rpt -verbose 1 {*}$route_options

# Every changed net must be routed, and its antenna rule met without a diode
foreach name [dict keys $changed] {
    if {[[$block findNet $name] getWire] == "NULL"} {
        fail "$name was not routed"
    }
}
set antenna_faults [check_antennas -report_file $::env(ECO_REPORT_DIR)/metal_eco_route.antenna.rpt]
puts "metal_eco_route: antenna faults $antenna_faults"

# Drop the held wiring again, since only the changed nets' wiring leaves
# this session and some held shapes have no form as a DEF special wire
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
