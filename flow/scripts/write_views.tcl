# Abstract and timing view of a level

set corner $::env(VIEW_CORNER)
set name   $::env(VIEW_NAME)
file mkdir $::env(VIEW_DIR)
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]

# Load this corner alone, so that its clock-to-output delays stay its own
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)

# Leave out the constraints' driving cells, which the model would count
# into every arc from the clock port. Behind a clock tree the constraints
# propagate the clocks themselves.
set ::timing_views 1
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    # Take the corner's own parasitics, or the fast view would carry the
    # nominal wires' delays and hide hold misses at the level above
    source [file join [file dirname [info script]] spef_corner.tcl]
    set scales [expr {[info exists ::env(VIEW_CAP_SCALES)] ? $::env(VIEW_CAP_SCALES) : ""}]
    read_spef [corner_spef $::env(VIEW_SPEF) [corner_scale $scales $corner] $::env(VIEW_DIR)/spef/${name}_$corner.spef]
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef

    # Open the obstruction over the supply pins. The abstract blocks each
    # occupied layer whole, supply pins included, and the level above must
    # land its vias on those pins. Every other part of the layer stays
    # blocked, so no wire of the level above crosses the block.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set openings [dict create]
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend openings [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Find the keep-outs: areas that the layout obstructs on every routing
    # layer (the process monitor's corner at the top)
    set routing_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing_layers [$layer getName]
        }
    }
    set obstructed [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        if {$layer in $routing_layers} {
            dict set obstructed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $layer 1
        }
    }
    set keepouts {}
    dict for {box layers} $obstructed {
        if {[dict size $layers] == [llength $routing_layers]} {
            lappend keepouts $box
        }
    }

    # Leave a keep-out free on every layer, since the chip places its own
    # cell there, and give the block's outline without it on OVERLAP
    foreach layer $routing_layers {
        foreach box $keepouts {
            dict lappend openings $layer $box
        }
    }

    # Cut the die into slabs at every edge of the openings, and keep in each
    # slab what no opening covers
    proc uncovered_pieces {die boxes} {
        set edges [lsort -integer -unique [concat [$die xMin] [$die xMax] \
            {*}[lmap box $boxes {lindex $box 0}] {*}[lmap box $boxes {lindex $box 2}]]]
        set pieces {}
        foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
            set bottom [$die yMin]
            foreach box [lsort -integer -index 1 $boxes] {
                lassign $box x0 y0 x1 y1
                if {$x0 >= $right || $x1 <= $left} continue
                if {$y0 > $bottom} {
                    lappend pieces [list $left $bottom $right $y0]
                }
                set bottom [expr {max($bottom, $y1)}]
            }
            if {$bottom < [$die yMax]} {
                lappend pieces [list $left $bottom $right [$die yMax]]
            }
        }
        return $pieces
    }
    proc lef_rects {pieces dbu} {
        lmap piece $pieces {
            format "     RECT  %s ;" [join [lmap value $piece {expr {double($value) / $dbu}}] { }]
        }
    }

    set lef_file $::env(VIEW_DIR)/$name.lef
    set handle [open $lef_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set text {}
    set in_obstruction 0
    set skipping 0
    foreach line $lines {
        set words [string map {; ""} $line]
        if {[lindex $words 0] eq "MACRO" && [llength $keepouts]} {
            foreach box $keepouts {
                lappend text [format "# Keep-out from (%s) to (%s) um: no obstruction on any layer, and outside" \
                    [join [lmap value [lrange $box 0 1] {expr {double($value) / $dbu}}] {, }] \
                    [join [lmap value [lrange $box 2 3] {expr {double($value) / $dbu}}] {, }]]
                lappend text "# the block's outline on OVERLAP. The chip places its process monitor there."
            }
        }
        if {[lindex $words 0] eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
            if {[llength $keepouts]} {
                lappend text "    LAYER OVERLAP ;"
                lappend text {*}[lef_rects [uncovered_pieces $die $keepouts] $dbu]
            }
            set in_obstruction 0
            set skipping 0
        } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
            set skipping [dict exists $openings $layer]
            lappend text $line
            if {$skipping} {
                set pieces [uncovered_pieces $die [dict get $openings $layer]]
                lappend text {*}[lef_rects $pieces $dbu]
                puts "write_views: $layer obstruction opened at [llength [dict get $openings $layer]] supply pins and keep-outs, [llength $pieces] pieces left"
            }
            continue
        }
        if {$skipping && [lindex $words 0] eq "RECT"} continue
        lappend text $line
    }
    set handle [open $lef_file w]
    puts -nonewline $handle [join $text "\n"]
    close $handle
    puts "write_views: $lef_file, [llength $keepouts] keep-outs"

    # Give every signal pin the antenna figures of the routed block
    source [file join [file dirname [info script]] pin_antennas.tcl]
}
puts "write_views: [file join $::env(VIEW_DIR) ${name}_$corner.lib]"
