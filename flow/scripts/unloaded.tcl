# Cells that drive nothing

# Placement repair leaves a few buffers and inverters whose loads it later
# rebuilt on other paths. Removing one can leave its own driver with no load,
# so the removal repeats until none is left. Spare cells drive nothing by
# design and stay.
proc unloaded_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
            continue
        }
        set outputs 0
        set loaded 0
        foreach term [$inst getITerms] {
            if {[$term getIoType] ne "OUTPUT" || [[$term getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            incr outputs
            set net [$term getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                incr loaded
            }
        }
        if {$outputs > 0 && $loaded == 0} {
            lappend found $inst
        }
    }
    return $found
}

proc remove_unloaded {} {
    set removed 0
    while {[llength [set cells [unloaded_cells]]] > 0} {
        foreach inst $cells {
            set nets [lmap term [$inst getITerms] {$term getNet}]
            puts "unloaded: removing [$inst getName] ([[$inst getMaster] getName]), which drives nothing"
            odb::dbInst_destroy $inst
            incr removed
            foreach net $nets {
                if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    return $removed
}
