# Spare cell clusters

proc spare_master {name} {
    set master [$::spare_db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 910 "spares: no master $name"
    }
    return $master
}

proc spare_box {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Grid of a region: the fewest tiles whose centre reaches every cell
# centre of the tile. Cell centres lie half a row inside the region.
proc spare_grid {box} {
    lassign $box x0 y0 x1 y1
    set width [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0 - $::row_height)}]
    set best {}
    for {set rows 1} {$rows <= 100} {incr rows} {
        set left [expr {2.0 * $::spare_reach - $height / $rows}]
        if {$left <= 0} continue
        set columns [expr {max(1, int(ceil($width / $left - 1e-9)))}]
        set spread [expr {$width / $columns + $height / $rows}]
        set candidate [list [expr {$columns * $rows}] $spread $columns $rows]
        if {$best eq {} || [lindex $candidate 0] < [lindex $best 0] ||
            ([lindex $candidate 0] == [lindex $best 0] && $spread < [lindex $best 1])} {
            set best $candidate
        }
    }
    return [lrange $best 2 3]
}

# Free stretches of the row segments at y, over a band of the given height,
# within x0 to x1: clear of the obstacles and, for an unfenced region, of
# the fences
proc spare_free {y height x0 x1 fenced} {
    set top [expr {$y + $height}]
    set blocked {}
    foreach box $::obstacles {
        if {[lindex $box 1] < $top && $y < [lindex $box 3]} {
            lappend blocked [list [lindex $box 0] [lindex $box 2]]
        }
    }
    if {!$fenced} {
        foreach entry $::fence_boxes {
            set box [lindex $entry 1]
            if {[lindex $box 1] < $top && $y < [lindex $box 3]} {
                lappend blocked [list [lindex $box 0] [lindex $box 2]]
            }
        }
    }
    set free {}
    foreach segment [dict get $::row_segments $y] {
        set a [expr {max([lindex $segment 0], $x0)}]
        set b [expr {min([lindex $segment 1], $x1)}]
        if {$a < $b} {
            lappend free [list $a $b [lindex $segment 0]]
        }
    }
    foreach cut $blocked {
        set pieces {}
        foreach piece $free {
            lassign $piece a b origin
            if {[lindex $cut 1] <= $a || [lindex $cut 0] >= $b} {
                lappend pieces $piece
                continue
            }
            if {[lindex $cut 0] > $a} {lappend pieces [list $a [lindex $cut 0] $origin]}
            if {[lindex $cut 1] < $b} {lappend pieces [list [lindex $cut 1] $b $origin]}
        }
        set free $pieces
    }
    return $free
}

# Place a cluster in a tile where its farthest free row site lies nearest,
# Manhattan, and return that distance with the place. A tile cut by a fence,
# a macro or a blockage then keeps its cluster amid the room that is left,
# not beside the nearest corner of it.
proc spare_site {tile fenced} {
    lassign $tile tx0 ty0 tx1 ty1
    set rows [lsort -integer [dict keys $::row_segments]]

    # Extremes of x + y and x - y over the free row centres of the tile
    set extremes {}
    foreach y $rows {
        if {$y < $ty0 || $y + $::row_height > $ty1} continue
        set centre [expr {$y + $::row_height / 2.0}]
        foreach piece [spare_free $y $::row_height $tx0 $tx1 $fenced] {
            lassign $piece a b
            set values [list [expr {$b + $centre}] [expr {$a + $centre}] [expr {$b - $centre}] [expr {$a - $centre}]]
            if {$extremes eq {}} {
                set extremes $values
                continue
            }
            lassign $extremes sum_max sum_min difference_max difference_min
            set extremes [list [expr {max($sum_max, [lindex $values 0])}] [expr {min($sum_min, [lindex $values 1])}] \
                [expr {max($difference_max, [lindex $values 2])}] [expr {min($difference_min, [lindex $values 3])}]]
        }
    }
    if {$extremes eq {}} {
        return {}
    }
    lassign $extremes sum_max sum_min difference_max difference_min

    # Take the two-row place whose centre lies nearest the farthest of them
    set best {}
    foreach y $rows {
        if {$y < $ty0 || $y + $::cluster_height > $ty1 || ![dict exists $::row_segments [expr {$y + $::row_height}]]} continue
        set cy [expr {$y + $::row_height}]
        set upper [expr {max($sum_max - $cy, $difference_max + $cy)}]
        set lower [expr {min($sum_min - $cy, $difference_min + $cy)}]
        foreach low [spare_free $y $::row_height $tx0 $tx1 $fenced] {
            foreach high [spare_free [expr {$y + $::row_height}] $::row_height $tx0 $tx1 $fenced] {
                set a [expr {max([lindex $low 0], [lindex $high 0])}]
                set b [expr {min([lindex $low 1], [lindex $high 1])}]
                set origin [lindex $low 2]
                set first [expr {$origin + int(ceil(double($a - $origin) / $::site_width)) * $::site_width}]
                set last [expr {$origin + int(floor(double($b - $::cluster_width - $origin) / $::site_width)) * $::site_width}]
                if {$last < $first} continue
                set ideal [expr {($upper + $lower) / 2.0 - $::cluster_width / 2.0}]
                set x [expr {$origin + round(($ideal - $origin) / $::site_width) * $::site_width}]
                set x [expr {min(max($x, $first), $last)}]
                set cx [expr {$x + $::cluster_width / 2.0}]
                set reach [expr {max($upper - $cx, $cx - $lower)}]
                if {$best eq {} || $reach < [lindex $best 0]} {
                    set best [list $reach $x $y]
                }
            }
        }
    }
    return $best
}

# Place every cluster. The flow sources this file inside a procedure, so
# the work runs in one of its own.
proc spare_clusters {} {
    global spare_db spare_reach row_segments row_height site_width cluster_width cluster_height obstacles fence_boxes
    set spare_block [ord::get_db_block]
    set spare_dbu [$spare_block getDbUnitsPerMicron]
    set spare_db [ord::get_db]
    set spare_reach [expr {$::env(SPARE_REACH) * $spare_dbu}]

    # Read the mix: cell names with their masters, then the ties
    set spare_cells {}
    foreach entry $::env(SPARE_CELLS) {
        lassign [split $entry :] name master
        lappend spare_cells $name [spare_master $master]
    }
    set spare_tie_master [spare_master $::env(SPARE_TIE_CELL)]
    set spare_tie_count $::env(SPARE_TIES)
    set spare_tie_fanout $::env(SPARE_TIE_FANOUT)

    # Lay the cluster out in two abutting rows, the ties at the row ends.
    # Row 0 takes the small gates, row 1 the wide cells.
    set spare_rows [list \
        [list tie0 inv0 inv1 nand0 nand1 nor0 nor1 tie1 aoi oai] \
        [list tie2 mux xor buf flop tie3]]
    set spare_masters [dict create {*}$spare_cells]
    for {set tie 0} {$tie < $spare_tie_count} {incr tie} {
        dict set spare_masters tie$tie $spare_tie_master
    }
    set laid {}
    foreach row $spare_rows {
        foreach name $row {
            if {![dict exists $spare_masters $name]} {
                utl::error FLW 911 "spares: the cluster layout names $name, which the mix does not hold"
            }
            lappend laid $name
        }
    }
    if {[lsort $laid] ne [lsort [dict keys $spare_masters]]} {
        utl::error FLW 912 "spares: the cluster layout does not hold the mix and its ties exactly"
    }
    set row_widths {}
    foreach row $spare_rows {
        set width 0
        foreach name $row {
            incr width [[dict get $spare_masters $name] getWidth]
        }
        lappend row_widths $width
    }
    set cluster_width [tcl::mathfunc::max {*}$row_widths]

    # Collect the rows by height, each as its segments
    set row_height 0
    set site_width 0
    set row_segments [dict create]
    set row_orient [dict create]
    foreach row [$spare_block getRows] {
        set site [$row getSite]
        set row_height [$site getHeight]
        set site_width [$site getWidth]
        set box [$row getBBox]
        dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
        dict set row_orient [$box yMin] [$row getOrient]
    }
    set cluster_height [expr {2 * $row_height}]

    # Collect what a cluster may not overlap: placed cells and macros with
    # their halos, and every placement blockage, the soft ones in the channels
    # included
    set obstacles {}
    foreach inst [$spare_block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [spare_box [$inst getBBox]]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lassign $box x0 y0 x1 y1
            set box [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
        }
        lappend obstacles $box
    }
    foreach blockage [$spare_block getBlockages] {
        lappend obstacles [spare_box [$blockage getBBox]]
    }
    set fence_boxes {}
    foreach region [$spare_block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fence_boxes [list [$region getName] [spare_box $box]]
        }
    }

    # Regions: the unfenced areas that the settings give, then each fence
    set regions {}
    foreach {name x0 y0 x1 y1} $::env(SPARE_REGIONS) {
        lappend regions [list $name [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $spare_dbu)}}] 0]
    }
    set spare_fences [expr {[info exists ::env(SPARE_FENCES)] && $::env(SPARE_FENCES)}]
    if {$spare_fences} {
        foreach entry $fence_boxes {
            lappend regions [list [lindex $entry 0] [lindex $entry 1] 1]
        }
    }



    # Build the clusters
    set table [open $::env(RESULTS_DIR)/spares.csv w]
    puts $table "name,master,x_um,y_um,orient,region,cluster"
    set spare_total 0
    set cluster_total 0
    foreach region $regions {
        lassign $region region_name box fenced
        lassign $box x0 y0 x1 y1
        lassign [spare_grid $box] columns rows
        set group [expr {$fenced ? [$spare_block findGroup $region_name] : "NULL"}]
        if {$fenced && $group eq "NULL"} {
            utl::error FLW 913 "spares: fence $region_name has no group"
        }
        set placed 0
        set worst 0
        set skipped {}
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set index [format %02d [expr {$row * $columns + $column}]]
                set tile [list \
                    [expr {$x0 + round(($x1 - $x0) * double($column) / $columns)}] \
                    [expr {$y0 + round(($y1 - $y0) * double($row) / $rows)}] \
                    [expr {$x0 + round(($x1 - $x0) * double($column + 1) / $columns)}] \
                    [expr {$y0 + round(($y1 - $y0) * double($row + 1) / $rows)}]]
                set site [spare_site $tile $fenced]
                if {$site eq {}} {
                    # A tile of an unfenced area at the top may lie wholly in
                    # fences or channels, and then holds no unfenced cell
                    if {$fenced || !$spare_fences} {
                        utl::error FLW 914 "spares: no room for cluster $index of $region_name"
                    }
                    lappend skipped $index
                    continue
                }
                lassign $site reach cx cy
                set worst [expr {max($worst, $reach)}]
                if {$reach > $spare_reach} {
                    puts [format "spares: cluster %s of %s reaches the far side of its tile at %.1f um" $index \
                        $region_name [expr {$reach / $spare_dbu}]]
                }
                lappend obstacles [list $cx $cy [expr {$cx + $cluster_width}] [expr {$cy + $cluster_height}]]

                # Place the cells, centring each row in the cluster
                set prefix spare_${region_name}_${index}
                set instances [dict create]
                foreach cells $spare_rows width $row_widths level {0 1} {
                    set y [expr {$cy + $level * $row_height}]
                    set orient [dict get $row_orient $y]
                    set x [expr {$cx + (($cluster_width - $width) / 2 / $site_width) * $site_width}]
                    foreach name $cells {
                        set master [dict get $spare_masters $name]
                        set inst [odb::dbInst_create $spare_block $master ${prefix}_$name]
                        $inst setOrient $orient
                        $inst setLocation $x $y
                        $inst setPlacementStatus FIRM
                        if {$group ne "NULL"} {
                            $group addInst $inst
                        }
                        dict set instances $name $inst
                        puts $table [format "%s,%s,%.3f,%.3f,%s,%s,%s" [$inst getName] [$master getName] \
                            [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}] $orient $region_name $index]
                        set x [expr {$x + [$master getWidth]}]
                        incr spare_total
                    }
                }

                # Tie every input low, spread over the cluster's own ties
                set ties {}
                for {set tie 0} {$tie < $spare_tie_count} {incr tie} {
                    set inst [dict get $instances tie$tie]
                    set net [odb::dbNet_create $spare_block ${prefix}_low$tie]
                    [$inst getFirstOutput] connect $net
                    lappend ties $net
                }
                set pin 0
                foreach {name master} $spare_cells {
                    set inst [dict get $instances $name]
                    foreach mterm [$master getMTerms] {
                        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                        [$inst findITerm [$mterm getName]] connect [lindex $ties [expr {$pin % $spare_tie_count}]]
                        incr pin
                    }
                }
                foreach net $ties {
                    if {[llength [$net getITerms]] - 1 > $spare_tie_fanout} {
                        utl::error FLW 915 "spares: [$net getName] ties more than $spare_tie_fanout pins"
                    }
                }
                incr placed
                incr cluster_total
            }
        }
        puts [format "spares: %s %dx%d grid, tiles %.1f by %.1f um, %d clusters, farthest free site %.1f um%s" \
            $region_name $columns $rows [expr {double($x1 - $x0) / $columns / $spare_dbu}] \
            [expr {double($y1 - $y0) / $rows / $spare_dbu}] $placed [expr {$worst / $spare_dbu}] \
            [expr {[llength $skipped] ? ", no room in tiles [join $skipped {, }]" : ""}]]
    }
    close $table

    # Join the spares' supplies, then keep every later step off them and their
    # tie nets, which cannot be connected once they are dont-touch
    global_connect
    foreach inst [$spare_block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 1
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    $net setDoNotTouch 1
                }
            }
        }
    }
    puts "spares: $cluster_total clusters, $spare_total cells, table $::env(RESULTS_DIR)/spares.csv"
}
spare_clusters
