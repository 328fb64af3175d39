# Partition pins by side

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {[llength $names] == 0} {
        error "io_constraints: no port matches $patterns"
    }
    return [lsort -dictionary -unique $names]
}

proc bus_groups {names} {
    set buses {}
    foreach name $names {
        regsub {\[[0-9]+\]$} $name {} bus
        dict lappend buses $bus $name
    }
    foreach {bus bits} $buses {
        if {[llength $bits] > 1} {
            set_io_pin_constraint -pin_names [lsort -dictionary $bits] -group -order
        }
    }
}

# Put the clock in the middle of the west edge
place_pin -pin_name clk -layer Metal3 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary

# Bring the bins in on the west edge, across the logic band below the
# memory row and 10 um clear of it
set memory_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set memory_height [expr {max($memory_height, double([$master getHeight]) / $dbu)}]
    }
}
set logic_top [expr {double([[$block getCoreArea] yMax]) / $dbu - $memory_height - 10.0}]
set west [ports_of {in_*}]
bus_groups $west
set_io_pin_constraint -pin_names $west -region left:20-[format %.2f $logic_top]

# Send the cleaned bins out in the lowest 180 um of the east edge
set east [ports_of {out_*}]
bus_groups $east
set_io_pin_constraint -pin_names $east -region right:10-170

# Gather settings, status, BIST and the scan enable at the east end of the
# south edge
set south [ports_of {rst_n cfg_* stat_frame_err bist_* test_mode scan_en}]
bus_groups $south
set_io_pin_constraint -pin_names $south -region bottom:[format %.2f [expr {$die_width - 260.0}]]-[format %.2f [expr {$die_width - 20.0}]]

# Put the scan ports just west of them, nearest the output registers on
# which the chains start and end. The east corner itself holds no flops.
set scan [ports_of {scan_in* scan_out*}]
bus_groups $scan
set_io_pin_constraint -pin_names $scan -region bottom:[format %.2f [expr {$die_width - 295.0}]]-[format %.2f [expr {$die_width - 265.0}]]
