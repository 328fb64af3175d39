# Layout picture

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set level [$block getName]

# Units of each level, by instance name, in the viewer's highlight groups
# 0 to 7 (green, yellow, cyan, magenta, red, dark green, purple, blue). The
# first pattern that matches wins.
set highlight_colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set units(canceller) {
    0 "update path"    {u_update_path.*}
    3 "weight path"    {u_weight_path.*}
    2 "clean path"     {u_clean_path.*}
    1 "framer, reset"  {u_framer.* u_reset_sync.*}
    7 "memories"       {u_mem_*}
    4 "BIST collars"   {u_collar_* u_bist_gate.*}
    6 "scan"           {scan_*}
    5 "clock tree"     {clkbuf_* clkload*}
}
set units(grouper) {
    0 "integrators"     {u_integrator*}
    2 "edge registers"  {in_* clean_* g_input* g_output* g_edge_reset*}
    1 "control port"    {u_ctl_frontend.* u_ctl_core.* u_reg_file.* u_reset_core.* u_reset_port.* u_reset_ctl_* frame_err_reg*}
    3 "TAP"             {u_tap.* u_reset_tap.* u_reset_start_tap.*}
    4 "BIST"            {u_bist* u_collar_resid* u_reset_start_core.* fail_reg*}
    7 "memories"        {u_mem_resid*}
    6 "scan"            {scan_*}
    5 "clock tree"      {clkbuf_* clkload*}
}
if {![info exists units($level)]} {
    error "save_picture: no units listed for $level"
}

# A revision's picture shows its new cells alone, by the list that its stage
# wrote, beside the memories
set new_cells [dict create]
if {[info exists ::env(PICTURE_NEW_CELLS)] && $::env(PICTURE_NEW_CELLS) ne ""} {
    set handle [open $::env(PICTURE_NEW_CELLS)]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name master class
        if {$class ne "fill"} {
            dict set new_cells [string map {[ \\[ ] \\]} $name] 1
        }
    }
    close $handle
    set units($level) {4 "new cells of the revision" {} 7 "memories" {u_mem_resid*}}
}

# Name the cells of each unit
set logic {}
set unit [dict create]
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ni {CORE BLOCK CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set name [$inst getName]
    if {[dict size $new_cells] > 0} {
        if {[dict exists $new_cells $name]} {
            dict set unit $name 4
        } elseif {[string match u_mem_resid* $name]} {
            dict set unit $name 7
        }
        continue
    }
    foreach {group title patterns} $units($level) {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set unit $name $group
                break
            }
        }
        if {[dict exists $unit $name]} {
            break
        }
    }
    if {![dict exists $unit $name] && $type ne "BLOCK"} {
        lappend logic $inst
    }
}
puts "save_picture: [dict size $unit] cells named by unit, [llength $logic] left to their neighbours"

# Give each unnamed cell the unit of the cells that it drives, or failing
# that of those that drive it. Macros lend no unit, nor do clock, supply and
# wide nets such as scan_en and the resets.
set max_fanout 24
set neighbours [dict create]
foreach inst $logic {
    set loads {}
    set drivers {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        set terms [$net getITerms]
        if {[llength $terms] > $max_fanout} {
            continue
        }
        foreach other $terms {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [[$other_inst getMaster] getType] eq "BLOCK"} {
                continue
            }
            if {[$term isOutputSignal] && [$other isInputSignal]} {
                lappend loads [$other_inst getName]
            } elseif {[$term isInputSignal] && [$other isOutputSignal]} {
                lappend drivers [$other_inst getName]
            }
        }
    }
    dict set neighbours [$inst getName] [list $loads $drivers]
}

proc most_common {names} {
    set count [dict create]
    foreach name $names {
        if {[dict exists $::unit $name]} {
            dict incr count [dict get $::unit $name]
        }
    }
    set best ""
    set best_count 0
    dict for {group number} $count {
        if {$number > $best_count} {
            set best $group
            set best_count $number
        }
    }
    return $best
}

set open [dict keys $neighbours]
for {set pass 0} {$pass < 100 && [llength $open] > 0} {incr pass} {
    set still_open {}
    foreach name $open {
        lassign [dict get $neighbours $name] loads drivers
        set group [most_common $loads]
        if {$group eq ""} {
            set group [most_common $drivers]
        }
        if {$group eq ""} {
            lappend still_open $name
        } else {
            dict set unit $name $group
        }
    }
    if {[llength $still_open] == [llength $open]} {
        break
    }
    set open $still_open
}
puts "save_picture: [llength $open] cells in no unit after $pass passes"

# Draw the cells and macros with the pins, without the grid and the wires.
# The viewer draws the pin markers only while the signal nets are shown, so
# the wires are hidden by shape type instead.
proc draw_picture {} {
    global block level units unit highlight_colors

    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Regions" visible false
    gui::set_display_controls "Misc/Labels" visible true

    dict for {name group} $unit {
        gui::highlight_inst $name $group
    }

    # Give a long, low block more pixels across
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set pixels [expr {$width > 3 * $height ? 1800 : 1200}]
    if {[info exists ::env(PICTURE_WIDTH)]} {
        set pixels $::env(PICTURE_WIDTH)
    }

    # Leave a margin for the pin markers, and a column of 200 pixels east of
    # the die for the legend
    set margin [expr {0.03 * max($width, $height)}]
    set x0 0.0
    set y0 0.0
    if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
        lassign $::env(PICTURE_AREA) x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set margin [expr {0.01 * max($width, $height)}]
    }
    set scale [expr {($width + 2 * $margin) / ($pixels - 200)}]
    set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x0 + $width + $margin + 200 * $scale}] \
                  [expr {$y0 + $height + $margin}]]

    # Write the legend, a coloured square and the unit's name a line
    set lines [expr {[llength $units($level)] / 3}]
    set pitch [expr {($height + 2 * $margin) / ($lines + 1)}]
    set size [expr {min(13, int(0.6 * $pitch / $scale))}]
    set x [expr {$x0 + $width + $margin + 15 * $scale}]
    set y [expr {$y0 + $height + $margin - $pitch}]
    foreach {group title patterns} $units($level) {
        add_label -position [list $x $y] -anchor "left center" -color [lindex $highlight_colors $group] -size $size "\u25a0"
        add_label -position [list [expr {$x + 25 * $scale}] $y] -anchor "left center" -color white -size $size $title
        set y [expr {$y - $pitch}]
    }
    gui::set_display_controls "Misc/Background" color "#202020"

    file delete -force $::env(PICTURE_PNG)
    save_image -width $pixels -area $area $::env(PICTURE_PNG)
}

# The viewer's commands work only inside its own session, which runs the
# drawing and returns. It reports a failed write only as a warning.
gui::show draw_picture false
if {![file exists $::env(PICTURE_PNG)]} {
    error "save_picture: no picture written to $::env(PICTURE_PNG)"
}
puts "save_picture: $::env(PICTURE_PNG)"
