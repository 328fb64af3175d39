# Tie cell sharing by location

set tie_block [ord::get_db_block]
set tie_dbu [$tie_block getDbUnitsPerMicron]
set tie_fanout $::env(TIE_FANOUT)
set tie_reach [expr {round($::env(TIE_DISTANCE) * $tie_dbu)}]

proc tie_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Centre of the smallest diamond round a list of points, which is a box
# in the coordinates x + y and x - y
proc tie_centre {points} {
  set sums [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set differences [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set sum [expr {[tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]}]
  set difference [expr {[tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]}]
  return [list [expr {($sum + $difference) / 4}] [expr {($sum - $difference) / 4}]]
}

# Find the tie cells: cells whose only signal pin is an output. The spare
# clusters keep their own ties, whose pins are dont-touch.
set tie_cells {}
foreach inst [$tie_block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set outputs 0
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL ANALOG}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      incr inputs
    }
  }
  if {$outputs == 1 && $inputs == 0 && ![string match spare_* [$inst getName]]} {
    lappend tie_cells $inst
  }
}

# Collect the tied pins by tie cell and fence
# A tie that drives a port keeps all its loads. Every other load is sorted
# by the tie's master and by the fence of its cell, so that no tie serves
# pins of two fences, or pins inside and outside a fence, which would leave
# it in no fence, pushed to a fence edge.
set tie_pins [dict create]
set tie_before [llength $tie_cells]
set tie_kept 0
foreach tie $tie_cells {
  set net [[$tie getFirstOutput] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    incr tie_kept
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $tie} {
      continue
    }
    set group [$inst getGroup]
    set fence [expr {$group eq "NULL" ? "" : [$group getName]}]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict lappend tie_pins [list [[$tie getMaster] getName] $fence] [list $x $y $iterm $tie]
  }
}

# Cluster the pins of each kind
# Pins are taken from west to east. The westmost pin left and its nearest
# neighbours within twice the reach form a cluster of at most the fanout,
# and the pins farthest from the cluster's centre are dropped until every
# pin lies within reach of it. The tie is placed at the centre.
set clusters {}
dict for {kind pins} $tie_pins {
  set left [lsort -integer -index 0 $pins]
  while {[llength $left] > 0} {
    set seed [lindex $left 0]
    set near {}
    foreach pin $left {
      set distance [tie_distance $seed $pin]
      if {$distance <= 2 * $tie_reach} {
        lappend near [list $distance $pin]
      }
    }
    set members [lmap entry [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_fanout - 1}]] {lindex $entry 1}]
    while {1} {
      set centre [tie_centre $members]
      set farthest -1
      set worst $tie_reach
      for {set index 0} {$index < [llength $members]} {incr index} {
        set distance [tie_distance $centre [lindex $members $index]]
        if {$distance > $worst} {
          set worst $distance
          set farthest $index
        }
      }
      if {$farthest < 0} {
        break
      }
      set members [lreplace $members $farthest $farthest]
    }
    lappend clusters [list $kind $centre $members]
    set taken [lmap pin $members {lindex $pin 2}]
    set left [lmap pin $left {if {[lindex $pin 2] in $taken} continue; set pin}]
  }
}

# Wire each cluster to one tie
# The tie of one of its pins serves the cluster, unless another cluster
# took it already, and a new tie of the same master is made then.
set tie_used [dict create]
set tie_new 0
set core [$tie_block getCoreArea]
foreach cluster $clusters {
  lassign $cluster kind centre members
  lassign $kind master_name fence
  set tie ""
  foreach pin $members {
    if {![dict exists $tie_used [lindex $pin 3]]} {
      set tie [lindex $pin 3]
      break
    }
  }
  if {$tie eq ""} {
    set master [[ord::get_db] findMaster $master_name]
    set tie [odb::dbInst_create $tie_block $master "tie_shared_$tie_new"]
    set net [odb::dbNet_create $tie_block "tie_shared_${tie_new}_net"]
    [$tie getFirstOutput] connect $net
    incr tie_new
  }
  dict set tie_used $tie 1
  set net [[$tie getFirstOutput] getNet]
  foreach pin $members {
    set iterm [lindex $pin 2]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }

  # Place the tie at the centre, in the fence of its pins
  set old_group [$tie getGroup]
  if {$old_group ne "NULL" && [$old_group getName] ne $fence} {
    $old_group removeInst $tie
  }
  if {$fence ne "" && [$tie getGroup] eq "NULL"} {
    [$tie_block findGroup $fence] addInst $tie
  }
  set master [$tie getMaster]
  set x [expr {[lindex $centre 0] - [$master getWidth] / 2}]
  set y [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  # Mark the tie dont-touch, so that later repair keeps the sharing as it is
  $tie setDoNotTouch 1
}

# Remove the ties left without a load
set tie_removed 0
foreach tie $tie_cells {
  if {[dict exists $tie_used $tie]} {
    continue
  }
  set net [[$tie getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    continue
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  incr tie_removed
}

set tie_after [expr {$tie_before - $tie_removed + $tie_new}]
puts "share_ties: $tie_before tie cells, [llength $clusters] clusters of at most $tie_fanout pins within $::env(TIE_DISTANCE) um\
  ([dict size $tie_pins] kinds by master and fence), $tie_kept ties of ports kept, $tie_removed removed, $tie_new new,\
  $tie_after now"
