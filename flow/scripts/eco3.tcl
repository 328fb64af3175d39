# Functional revision: new cells on the routed top

source [file dirname [info script]]/metal_eco_common.tcl
set ::eco_stage eco3
set out $::env(ECO_LIST_DIR)

# Both corners, with the constraints of the layout flow
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT_ODB)
set ::block [ord::get_db_block]
set ::tech [ord::get_db_tech]
set ::db [ord::get_db]
set dbu [$::block getDbUnitsPerMicron]
set ::clock_tree_built 1

# The layout flow's constraints with the core period of the tighter grade,
# since the new logic must meet both
set handle [open $::env(ECO_SDC)]
set text [read $handle]
close $handle
if {[regsub -line {^set core_period .*$} $text "set core_period $::env(ECO_SETUP_PERIOD_NS)" text] != 1} {
    fail "no core_period line in $::env(ECO_SDC)"
}
set handle [open $out/eco3.sdc w]
puts -nonewline $handle $text
close $handle
set ::env(SDC_FILE) $::env(ECO_SDC)
read_sdc $out/eco3.sdc
source $::env(ECO_RC_TCL)

proc um {value} {
    return [expr {round($value * [$::block getDbUnitsPerMicron])}]
}

proc is_fill {inst} {
    return [string match sg13g2_fill_* [master_of $inst]]
}

# Keep every start cell where it is
set start_status [dict create]
set fills {}
foreach inst [$::block getInsts] {
    if {[is_fill $inst]} {
        lassign [$inst getLocation] x y
        lappend fills [list [$inst getName] [master_of $inst] $x $y [$inst getOrient] [$inst getPlacementStatus]]
        continue
    }
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco3: [dict size $start_status] start cells, [llength $fills] fill cells"

# Apply the plan. Its names are plain, and the database keeps bus brackets
# escaped, as its DEF does.
set new_cells [dict create]
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {name} {
    set name [escaped $name]
    if {[$::block findNet $name] != "NULL"} {
        fail "net $name exists already"
    }
    odb::dbNet_create $::block $name
}

proc eco_cell {name master x y group} {
    set name [escaped $name]
    set cell [$::db findMaster $master]
    if {$cell == "NULL"} {
        fail "no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst == "NULL"} {
        fail "cannot create $name"
    }
    $inst setLocation [expr {[um $x] - [$cell getWidth] / 2}] [expr {[um $y] - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set ::new_cells $name [list $group $x $y]
}

proc eco_move {name pin old new} {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getName] != [escaped $old]} {
        fail "$name/$pin is not on $old"
    }
    # the cell and both nets may be dont-touch while repair runs
    set target [find_net $new]
    set marks [list [$inst isDoNotTouch] [$net isDoNotTouch] [$target isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $target setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $inst setDoNotTouch [lindex $marks 0]
    $net setDoNotTouch [lindex $marks 1]
    $target setDoNotTouch [lindex $marks 2]
}

proc eco_connect {name pin net} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm == "NULL"} {
        fail "$name has no pin $pin"
    }
    if {[$iterm getNet] != "NULL"} {
        fail "$name/$pin is connected already"
    }
    set target [find_net $net]
    set mark [$target isDoNotTouch]
    $target setDoNotTouch 0
    $iterm connect $target
    $target setDoNotTouch $mark
}

# Start nets with wires on Metal1 or Metal2 (or their vias) over a new cell,
# leaving out those named in skip
proc crossing_nets {cells skip} {
    set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    set rows [dict create]
    foreach name [dict keys $cells] {
        set box [[find_inst $name] getBBox]
        dict lappend rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] == "NULL"} {
            continue
        }
        set hit 0
        $shapes begin [$net getWire]
        while {!$hit && [$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via == "NULL"} {
                    set via [$shape getVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer != "Metal1" && $layer != "Metal2"} {
                continue
            }
            set x0 [$shape xMin]
            set x1 [$shape xMax]
            set y0 [$shape yMin]
            set y1 [$shape yMax]
            for {set row [expr {$y0 / $row_height - 1}]} {!$hit && $row <= $y1 / $row_height} {incr row} {
                if {![dict exists $rows $row]} {
                    continue
                }
                foreach box [dict get $rows $row] {
                    lassign $box a b c d
                    if {$x0 < $b && $x1 > $a && $y0 < $d && $y1 > $c} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

proc find_net {name} {
    set net [$::block findNet [escaped $name]]
    if {$net == "NULL"} {
        fail "no net $name"
    }
    return $net
}

set start_nets [dict create]
foreach net [$::block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] 1
    }
}

source $::env(ECO_EDITS)
puts "eco3: [dict size $new_cells] new cells from the plan"

# Every new cell's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Take the fill off, lock the start cells and place the new ones on free sites
foreach fill $fills {
    odb::dbInst_destroy [$::block findInst [lindex $fill 0]]
}
foreach name [dict keys $start_status] {
    set inst [$::block findInst $name]
    if {[$inst getPlacementStatus] != "FIXED"} {
        $inst setPlacementStatus LOCKED
    }
}

detailed_placement
set moved 0.0
foreach name [dict keys $new_cells] {
    lassign [dict get $new_cells $name] group x y
    lassign [location_um [find_inst $name]] legal_x legal_y
    set moved [expr {max($moved, abs($legal_x - $x) + abs($legal_y - $y))}]
}
puts "eco3: new cells placed, at most [format %.1f $moved] um from their targets"

# Repair the new nets alone: every start cell and every net of the start is
# left as it is
foreach inst [$::block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$::block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $new_cells [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {!$touched || [dict exists $start_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design -verbose
detailed_placement

# Setup and hold with the layout flow's margins. Hold repair may also put a delay cell ahead of a new cell's pin on
# a start net, such as a new flop's scan input on its chain.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
foreach net [$::block getNets] {
    if {![$net isSpecial] && [dict exists $start_nets [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[dict exists $new_cells [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                $net setDoNotTouch 0
                break
            }
        }
    }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement

check_placement -verbose

# Cells that repair added belong to the new cells, and the copied
# synthesis buffers that it took out leave the list
set repair_removed 0
foreach name [dict keys $new_cells] {
    if {[$::block findInst $name] == "NULL"} {
        dict unset new_cells $name
        incr repair_removed
    }
}
puts "eco3: repair took out $repair_removed copied buffers"

# New cells whose loads repair moved elsewhere drive nothing, and go
set unloaded 0
set again 1
while {$again} {
    set again 0
    foreach name [dict keys $new_cells] {
        set inst [$::block findInst $name]
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set loaded 1
            }
        }
        if {$outputs > 0 && !$loaded} {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            dict unset new_cells $name
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr unloaded
            set again 1
        }
    }
}
foreach net [$::block getNets] {
    if {![$net isSpecial] && ![dict exists $start_nets [$net getName]] &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        odb::dbNet_destroy $net
    }
}
puts "eco3: $unloaded new cells left without loads by repair taken out"
foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name] && ![dict exists $new_cells $name]} {
        lassign [location_um $inst] x y
        dict set new_cells $name [list repair $x $y]
    }
}
foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$::block getNets] {
    $net setDoNotTouch 0
}

# Put back each fill cell that no new cell stands on, and fill the rest
set boxes [dict create]
foreach name [dict keys $new_cells] {
    set box [[find_inst $name] getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed {}
foreach fill $fills {
    lassign $fill name master x y orient status
    set cell [$::db findMaster $master]
    set x_max [expr {$x + [$cell getWidth]}]
    set covered 0
    if {[dict exists $boxes $y]} {
        foreach span [dict get $boxes $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        lappend removed $fill
        continue
    }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
filler_placement -prefix ECO3_FILL_ $::env(ECO_FILL_CELLS)
set added_fill {}
foreach inst [$::block getInsts] {
    if {[string match ECO3_FILL_* [$inst getName]]} {
        lappend added_fill $inst
    }
}
global_connect
puts "eco3: [llength $removed] fill cells removed under new cells, [llength $added_fill] added in the gaps"

foreach name [dict keys $start_status] {
    [find_inst $name] setPlacementStatus [dict get $start_status $name]
}

# Lists for the record: cells added and removed, by class
proc cell_class {master group} {
    switch -glob -- $master {
        sg13g2_sdfrbpq* - sg13g2_dfrbpq* {return register}
        sg13g2_slgcp* {return clock_gate}
        sg13g2_tie* {return tie}
        sg13g2_dlygate* {return hold_delay}
        sg13g2_antenna* {return antenna_diode}
        sg13g2_fill* {return fill}
    }
    if {$group == "repair"} {
        return repair_buffer
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        return buffer
    }
    return logic
}
set handle [open $out/eco_cells_added.csv w]
puts $handle "name,master,class,group,x_um,y_um,target_x_um,target_y_um,width_um"
foreach name [lsort [dict keys $new_cells]] {
    lassign [dict get $new_cells $name] group x y
    set inst [find_inst $name]
    lassign [location_um $inst] legal_x legal_y
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    puts $handle "$name,[master_of $inst],[cell_class [master_of $inst] $group],$group,[format %.2f $legal_x],[format %.2f $legal_y],[format %.2f $x],[format %.2f $y],[format %.2f $width]"
}
foreach inst $added_fill {
    lassign [location_um $inst] legal_x legal_y
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    puts $handle "[$inst getName],[master_of $inst],fill,fill,[format %.2f $legal_x],[format %.2f $legal_y],,,[format %.2f $width]"
}
close $handle
set handle [open $out/eco_cells_removed.csv w]
puts $handle "name,master,class,x_um,y_um"
foreach fill $removed {
    lassign $fill name master x y
    puts $handle "$name,$master,fill,[format %.2f [expr {$x / double($dbu)}]],[format %.2f [expr {$y / double($dbu)}]]"
}
close $handle

# Changed nets: every net on a new cell's pin, new or from the start, with
# the layers of its wires before the edit
set changed {}
set before [dict create]
foreach net [$::block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $new_cells [[$iterm getInst] getName]]} {
            set start [dict exists $start_nets [$net getName]]
            lappend changed $net [expr {$start ? "rewired" : "new"}]
            if {$start} {
                dict set before [$net getName] [join [net_layers $net] " "]
            }
            break
        }
    }
}
# Start nets whose wires on Metal1 and Metal2, or their vias, cross a new
# cell are routed again too, since they can shut in its pins
set changed_names [dict create]
foreach {net change} $changed {
    dict set changed_names [$net getName] 1
}
set crossing 0
foreach net [crossing_nets $new_cells $changed_names] {
    lappend changed $net crossing
    dict set before [$net getName] [join [net_layers $net] " "]
    incr crossing
}
puts "eco3: $crossing start nets cross new cells on Metal1 or Metal2 and are routed again"

write_eco_lists $out $changed $before {}
puts "eco3: [expr {[llength $changed] / 2}] changed nets"
write_def $::env(ECO_PATCH_DEF)
