# Rows around the memories

# Cut the rows under each memory and its halo. The kit has no tap or end cap
# cells. The halo below the memories keeps cells off their pin edge.
set halo_x 10.0
set halo_y 2.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 20

# Block placement over the whole memory row, gaps and ends included, so
# that no cell lands in a sliver that the row cut leaves.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set bottom [[$inst getBBox] yMin]
    if {$bottom < $row_bottom} {
        set row_bottom $bottom
    }
}
set row_bottom [expr {$row_bottom - round($halo_y * [$block getDbUnitsPerMicron])}]
set blockage [odb::dbBlockage_create $block [$core xMin] $row_bottom [$core xMax] [$core yMax]]
puts "tapcell: placement blocked above y [format %.2f [expr {double($row_bottom) / [$block getDbUnitsPerMicron]}]]"
