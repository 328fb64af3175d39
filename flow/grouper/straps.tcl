# TopMetal2 straps, buses and taps

# The flow sources this file inside a procedure: share what the procedures
# below read.
global block dbu top_metal1 top_metal2 top_via2 cut_size cut_spacing enclosure column_width
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2 [$tech findLayer TopVia2]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

set spacing [um 5.0]
set rail_width [um 150]
set keepout [um 300]
set keepout_x [expr {[$die xMax] - $keepout}]
set keepout_y [expr {[$die yMax] - $keepout}]

# Collect the TopMetal1 shapes of each rail
# They are the grid's own straps and the partitions' supply pins.
set partitions {}
foreach inst [$block getInsts] {
  if {[regexp {^u_if[0-9]+$} [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions $inst
  }
}
set partition_top 0
foreach inst $partitions {
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
foreach rail {VDD VSS} {
  set lower($rail) {}
  set net [$block findNet $rail]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal1} {
        lappend lower($rail) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set columns($rail) [lsort -unique -integer -index 0 [lmap box $lower($rail) {list [lindex $box 0] [lindex $box 2]}]]
  set pin_columns($rail) {}
  foreach inst $partitions {
    lassign [$inst getLocation] x y
    foreach pin [[[$inst findITerm $rail] getMTerm] getMPins] {
      foreach geometry [$pin getGeometry] {
        if {[$geometry getTechLayer] eq $top_metal1} {
          set box [list [expr {$x + [$geometry xMin]}] [expr {$y + [$geometry yMin]}] \
            [expr {$x + [$geometry xMax]}] [expr {$y + [$geometry yMax]}]]
          lappend lower($rail) $box
          lappend pin_columns($rail) [list [lindex $box 0] [lindex $box 2]]
        }
      }
    }
  }
  set pin_columns($rail) [lsort -unique -integer -index 0 $pin_columns($rail)]
}

# Size the buses
# North, from the die edge in: VDD, then VSS. South: VSS, then VDD. The VDD
# straps stop under the north VSS bus and the VSS straps above the south
# VDD bus. The north margin sets the width of all four, up to 28 um, since
# the kit wants slits in TopMetal2 wider than 30 um (Slt.c.TM2). The north
# buses lie along the die edge, and the landing below them takes the rest
# of the margin.
set halo [um 2.0]
set landing [um 4.0]
set jumper_bottom [expr {$partition_top + $halo}]
set bus_width [expr {min((([$core yMax] - $jumper_bottom - $landing - 2 * $spacing) / 2 / 10) * 10, [um 28.0])}]
set north_inner_bottom [expr {[$core yMax] - 2 * $bus_width - $spacing}]
set landing_top [expr {$north_inner_bottom - $spacing}]
set bus(VSS,north) [list [$core xMin] $north_inner_bottom [expr {$keepout_x - $spacing}] [expr {$north_inner_bottom + $bus_width}]]
set bus(VDD,north) [list [$core xMin] [expr {[$core yMax] - $bus_width}] [expr {$keepout_x - $spacing}] [$core yMax]]
set bus(VSS,south) [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $bus_width}]]
set bus(VDD,south) [list [$core xMin] [expr {[$core yMin] + $bus_width + $spacing}] [$core xMax] [expr {[$core yMin] + 2 * $bus_width + $spacing}]]
puts "Straps: buses [microns $bus_width] um wide"

# Place the chip grid's taps
# Three a rail on each edge, near the middle and a sixth of the bus from
# each end. The chip's TopMetal2 reaches the block only across its edge, so
# a tap of the inner bus stands on a finger of that bus that passes through
# a gap in the outer bus to the edge. The finger stands over a column of its
# own rail, midway between two columns of the outer rail, whose TopMetal1
# pieces land on the outer bus and must keep it.
set tap_width [um 20.0]
set outer(north) VDD
set inner(north) VSS
set outer(south) VSS
set inner(south) VDD
proc nearest_column {x column_list} {
  set best ""
  foreach column $column_list {
    lassign $column left right
    if {$right - $left < $::column_width} continue
    set middle [expr {($left + $right) / 2}]
    if {$best eq "" || abs($middle - $x) < abs($best - $x)} {
      set best $middle
    }
  }
  return $best
}
set column_width [expr {[lindex $pin_columns(VDD) 0 1] - [lindex $pin_columns(VDD) 0 0]}]
foreach rail {VDD VSS} {
  set fingers($rail) {}
}
foreach side {north south} {
  set rail $inner($side)
  lassign $bus($rail,$side) x0 y0 x1 y1
  lassign $bus($outer($side),$side) ox0 oy0 ox1 oy1
  set taps($rail,$side) {}
  set gaps {}
  foreach share {1 3 5} {
    set x [nearest_column [expr {$x0 + ($x1 - $x0) * $share / 6}] $columns($rail)]
    set x [expr {($x / 10) * 10}]
    lappend taps($rail,$side) [list $x $oy0 $oy1]
    lappend gaps [list [expr {$x - $tap_width / 2 - $spacing}] [expr {$x + $tap_width / 2 + $spacing}]]
    if {$side eq "north"} {
      lappend fingers($rail) [list [expr {$x - $tap_width / 2}] $y1 [expr {$x + $tap_width / 2}] $oy1]
    } else {
      lappend fingers($rail) [list [expr {$x - $tap_width / 2}] $oy0 [expr {$x + $tap_width / 2}] $y0]
    }
  }
  set pieces($rail,$side) [list $bus($rail,$side)]

  # Cut the outer bus at each finger
  set rail $outer($side)
  set pieces($rail,$side) {}
  set left $ox0
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_left gap_right
    lappend pieces($rail,$side) [list $left $oy0 $gap_left $oy1]
    set left $gap_right
  }
  lappend pieces($rail,$side) [list $left $oy0 $ox1 $oy1]
  set taps($rail,$side) {}
  foreach share {1 3 5} {
    set x [expr {(($ox0 + ($ox1 - $ox0) * $share / 6) / 10) * 10}]
    foreach gap $gaps {
      lassign $gap gap_left gap_right
      if {$x + $tap_width / 2 > $gap_left && $x - $tap_width / 2 < $gap_right} {
        set x [expr {$gap_right + $tap_width}]
      }
    }
    lappend taps($rail,$side) [list $x $oy0 $oy1]
  }
}

# Size the straps
# Over a partition column, the rail's TopMetal2 width is shared out over its
# columns, limited by the gap to the neighbouring TopMetal1 strap. Over the
# top's narrower straps, TopMetal2 takes their width.
set column_count [llength $pin_columns(VDD)]
set all_columns [lsort -integer -index 0 [concat $columns(VDD) $columns(VSS)]]
set gaps {}
for {set index 1} {$index < [llength $all_columns]} {incr index} {
  lappend gaps [expr {[lindex $all_columns $index 0] - [lindex $all_columns [expr {$index - 1}] 1]}]
}
set column_width [expr {[lindex $pin_columns(VDD) 0 1] - [lindex $pin_columns(VDD) 0 0]}]
set gap [tcl::mathfunc::min {*}$gaps]
set strap_width [expr {min($rail_width / $column_count, $column_width + $gap - $spacing)}]
set strap_width [expr {max($column_width, ($strap_width / 10) * 10)}]
puts "Straps: $column_count partition columns a rail, their straps [microns $strap_width] um wide"

set strap_bottom(VDD) [lindex $bus(VDD,south) 1]
set strap_bottom(VSS) [expr {[lindex $bus(VDD,south) 3] + $spacing}]
set strap_top(VSS) [lindex $bus(VSS,north) 3]
set strap_top(VDD) $landing_top

# Draw the buses and straps
# The grid builder lays straps only in a layer's preferred direction, and
# TopMetal2 runs east-west, so the north-south straps are special wires of
# their own. Each stands over one full-width TopMetal1 column of its rail.
# The narrower pieces that the grid builder leaves beside the keep-out get
# none, since their straps would stand closer than TopMetal2's spacing. Where a strap
# would meet the other rail's bus first, it stops short and its column
# carries it under that bus.
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set swire [odb::dbSWire_create $net ROUTED]
  set wires($rail) $swire
  set upper($rail) {}
  foreach side {north south} {
    foreach piece $pieces($rail,$side) {
      odb::dbSBox_create $swire $top_metal2 {*}$piece STRIPE
      lappend upper($rail) $piece
    }
  }
  foreach finger $fingers($rail) {
    odb::dbSBox_create $swire $top_metal2 {*}$finger STRIPE
    lappend upper($rail) $finger
  }
  foreach column $columns($rail) {
    lassign $column left right
    if {$right - $left < $column_width} {
      continue
    }
    set width [expr {$column in $pin_columns($rail) ? $strap_width : $right - $left}]
    set middle [expr {($left + $right) / 2}]
    set strap_left [expr {$middle - $width / 2}]
    set strap_right [expr {$strap_left + $width}]
    set top $strap_top($rail)
    if {$strap_right > $keepout_x - $spacing} {
      set top [expr {$keepout_y - $spacing}]
    }
    set box [list $strap_left $strap_bottom($rail) $strap_right $top]
    odb::dbSBox_create $swire $top_metal2 {*}$box STRIPE
    lappend upper($rail) $box
  }
}

# Carry the VDD columns under the north VSS bus
# The grid builder leaves no TopMetal1 in the north margin, which has no
# rows, so each VDD column gets its own piece from its strap's end to the
# outer bus.
set jumpers 0
foreach column $columns(VDD) {
  lassign $column left right
  if {$right > [lindex $bus(VDD,north) 2] || $right - $left < $column_width} {
    continue
  }
  set box [list $left $jumper_bottom $right [lindex $bus(VDD,north) 3]]
  odb::dbSBox_create $wires(VDD) $top_metal1 {*}$box STRIPE
  lappend lower(VDD) $box
  incr jumpers
}
puts "Straps: $jumpers TopMetal1 pieces under the north VSS bus"

# Join TopMetal2 to TopMetal1 wherever one rail overlaps itself
set cut_size [um 0.9]
set cut_spacing [um 1.06]
set enclosure [um 0.5]
proc via_array {rows columns} {
  set name "grouper_topvia2_${rows}x${columns}"
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $::block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $::top_metal1
  $params setCutLayer $::top_via2
  $params setTopLayer $::top_metal2
  $params setXCutSize $::cut_size
  $params setYCutSize $::cut_size
  $params setXCutSpacing $::cut_spacing
  $params setYCutSpacing $::cut_spacing
  foreach enclosure {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
    $params $enclosure $::enclosure
  }
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  return $via
}

# Take the parts of an overlap that no array placed before covers. Overlaps
# meet where a strap crosses its own bus, and where a partition pin and the
# grid's own strap share a column, and two arrays there would put their
# cuts on top of each other. Each array keeps a cut spacing clear of the
# others.
proc uncovered {box placed} {
  lassign $box x0 y0 x1 y1
  set pieces [list [list $y0 $y1]]
  set clearance [expr {$::cut_spacing + $::enclosure}]
  foreach other $placed {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 >= $x1 + $clearance || $ox1 <= $x0 - $clearance} continue
    set next {}
    foreach piece $pieces {
      lassign $piece bottom top
      set cut_bottom [expr {$oy0 - $clearance}]
      set cut_top [expr {$oy1 + $clearance}]
      if {$cut_top <= $bottom || $cut_bottom >= $top} {
        lappend next $piece
        continue
      }
      if {$cut_bottom > $bottom} {
        lappend next [list $bottom $cut_bottom]
      }
      if {$cut_top < $top} {
        lappend next [list $cut_top $top]
      }
    }
    set pieces $next
  }
  return [lmap piece $pieces {list $x0 [lindex $piece 0] $x1 [lindex $piece 1]}]
}

set step [expr {$cut_size + $cut_spacing}]
set arrays 0
foreach rail {VDD VSS} {
  set placed {}
  foreach high $upper($rail) {
    lassign $high hx0 hy0 hx1 hy1
    foreach low $lower($rail) {
      lassign $low lx0 ly0 lx1 ly1
      set x0 [expr {max($hx0, $lx0)}]
      set y0 [expr {max($hy0, $ly0)}]
      set x1 [expr {min($hx1, $lx1)}]
      set y1 [expr {min($hy1, $ly1)}]
      if {$x1 <= $x0 || $y1 <= $y0} {
        continue
      }
      foreach piece [uncovered [list $x0 $y0 $x1 $y1] $placed] {
        lassign $piece x0 y0 x1 y1
        set cut_columns [expr {($x1 - $x0 - 2 * $enclosure + $cut_spacing) / $step}]
        set cut_rows [expr {($y1 - $y0 - 2 * $enclosure + $cut_spacing) / $step}]
        if {$cut_columns < 1 || $cut_rows < 1} {
          continue
        }
        set x [expr {(($x0 + $x1) / 2 / 5) * 5}]
        set y [expr {(($y0 + $y1) / 2 / 5) * 5}]
        set via [via_array $cut_rows $cut_columns]
        odb::dbSBox_create $wires($rail) $via $x $y STRIPE
        set half_width [expr {($cut_columns * $step - $cut_spacing) / 2 + $enclosure}]
        set half_height [expr {($cut_rows * $step - $cut_spacing) / 2 + $enclosure}]
        lappend placed [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
          [expr {$x + $half_width}] [expr {$y + $half_height}]]
        incr arrays
      }
    }
  }
}
puts "Straps: $arrays via arrays between TopMetal1 and TopMetal2"

# Mark the chip grid's taps
# Each is a supply pin where its rail meets the edge, and a source of the
# IR-drop analysis.
set sources {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $rail]
  }
  $bterm setSigType [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  set points {}
  foreach side {north south} {
    foreach tap $taps($rail,$side) {
      lassign $tap x y0 y1
      set y [expr {($y0 + $y1) / 2}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 [expr {$x - $tap_width / 2}] $y0 [expr {$x + $tap_width / 2}] $y1
      $pin setPlacementStatus FIRM
      lappend points "\[\"TopMetal2\", [microns $x], [microns $y]\]"
    }
  }
  lappend sources "sources.$rail = \[[join $points {, }]\]"
  puts "Straps: $rail taps [join $points { }]"
}

set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "# Written by flow/grouper/straps.tcl: the chip grid's taps on the TopMetal2"
puts $file "# buses of grouper, for the \[power\] table of its sign-off configuration."
puts $file [join $sources "\n"]
close $file

# Place the spare clusters once the grid is complete
if {[info exists ::env(SPARE_TCL)] && $::env(SPARE_TCL) ne ""} {
  source $::env(SPARE_TCL)
}
