# Memory row

# Place the four memories in one row along the north edge of the core, R0
# with their pins facing the logic band, west to east in the order of the
# update chain.
set memory_order {u_mem_power u_mem_corr_re u_mem_corr_im u_mem_weight}
set memory_gap   10.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Find each memory by its master and instance path
set memories {}
foreach path $memory_order {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        if {[string match "${path}\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro_place: [llength $found] macros under $path, expected 1"
    }
    lappend memories [lindex $found 0]
}

# Centre the row on the core and put its top on the core's top edge
set row_width [expr {$memory_gap * ([llength $memories] - 1)}]
foreach inst $memories {
    set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu}]
}
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]
set x [expr {round(($core_left + ($core_right - $core_left - $row_width) / 2) * 200) / 200.0}]

foreach inst $memories {
    set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {$core_top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "macro_place: [$inst getName] at ([format %.3f $x], [format %.3f $y]) R0"
    set x [expr {$x + $width + $memory_gap}]
}
