# Metal revisions: shared procedures

# Each stage sets ::eco_stage, which prefixes its messages, and ::block and
# ::tech once its database is read.
proc fail {message} {
    puts "$::eco_stage: ERROR: $message"
    exit 1
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst == "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "net [$net getName] has no driving cell"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [master_of $inst]]} {
        fail "[$inst getName] is [master_of $inst], not $pattern"
    }
}

# Routing and via layers that a net's wires use
proc net_layers {net} {
    set wire [$net getWire]
    if {$wire == "NULL"} {
        return {}
    }
    set layers [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via == "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    set order {}
    foreach layer [$::tech getLayers] {
        if {[dict exists $layers [$layer getName]]} {
            lappend order [$layer getName]
        }
    }
    return $order
}

proc location_um {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance_um {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Spare region of a cell: its fence, else the unfenced area whose box holds it
proc region_of {inst} {
    set group [$inst getGroup]
    if {$group != "NULL"} {
        return [$group getName]
    }
    lassign [location_um $inst] x y
    foreach {name x0 y0 x1 y1} $::env(SPARE_REGIONS) {
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    fail "[$inst getName] lies in no fence and no unfenced spare region"
}

# Free spares of a region, by cluster, from the floorplan's table; a spare is
# free while its output is open
proc free_spares {table region tie_cell} {
    set handle [open $table]
    gets $handle
    set clusters [dict create]
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name master x y orient spare_region cluster
        if {$spare_region != $region || $master == $tie_cell} {
            continue
        }
        set inst [find_inst $name]
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {[$output getNet] != "NULL"} {
            continue
        }
        dict lappend clusters $cluster $inst
    }
    close $handle
    return $clusters
}

# Take the changed nets' wires off, since the router lays them again, and
# write the lists of changed nets (with their layers before the edit) and of
# used spares. Each spare's reach is its distance to the farthest design
# cell on its nets. changed is net, change pairs; spares is a list of
# {instance region cluster}.
proc write_eco_lists {out changed before spares} {
    foreach {net change} $changed {
        set wire [$net getWire]
        if {$wire != "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    set handle [open $out/eco_nets_before.csv w]
    puts $handle "net,change,layers_before"
    foreach {net change} $changed {
        set name [$net getName]
        puts $handle "$name,$change,[expr {[dict exists $before $name] ? [dict get $before $name] : {}}]"
    }
    close $handle

    set handle [open $out/eco_spares.csv w]
    puts $handle "name,master,region,cluster,net,inputs,distance_um"
    foreach entry $spares {
        lassign $entry spare region cluster
        set output ""
        set inputs {}
        set reach 0.0
        foreach iterm [$spare getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [[$iterm getNet] getName]
            } elseif {[$iterm isInputSignal]} {
                lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            } else {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                if {![string match spare_* [[$other getInst] getName]]} {
                    set reach [expr {max($reach, [distance_um [location_um $spare] [location_um [$other getInst]]])}]
                }
            }
        }
        puts $handle "[$spare getName],[master_of $spare],$region,$cluster,$output,[join $inputs { }],[format %.1f $reach]"
    }
    close $handle

    set handle [open $out/eco_changed_nets.txt w]
    foreach {net change} $changed {
        puts $handle [$net getName]
    }
    close $handle
}
