# Scan chains by placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set chain_count  $::env(SCAN_CHAINS)
set hop_limit    $::env(SCAN_HOP_LIMIT)
set in_port      $::env(SCAN_IN_PORT)
set out_port     $::env(SCAN_OUT_PORT)
set sync_pattern $::env(SCAN_SYNC_FIRST)
set masters [dict create]
foreach {role name} [list lockup $::env(SCAN_LOCKUP_CELL) tie $::env(SCAN_TIE_CELL) buffer $::env(SCAN_BUFFER_CELL)] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "scan_stitch: no cell $name"
    }
    dict set masters $role $master
}

proc scan_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_place {inst point} {
    set block [ord::get_db_block]
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {round([lindex $point 0] * $dbu) - $width / 2}]
    set y [expr {round([lindex $point 1] * $dbu) - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Take out the nearest flop of a list
proc scan_nearest {free_name target} {
    upvar $free_name free
    upvar point point
    set best ""
    set best_distance 1e30
    foreach flop $free {
        set distance [scan_distance $point($flop) $target]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    return $best
}

# Collect the scan flops, which carry SCD beside D. The first stages of
# synchronizers are marked: no chain may end on one, and no lockup latch
# may follow one, since the synchronizer would then fan out.
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    set flop [llength $flops]
    lappend flops $flop
    set flop_inst($flop) $inst
    set point($flop) [scan_center $inst]
    set sync($flop) [string match $sync_pattern [$inst getName]]
    set data_net($flop) [[$inst findITerm D] getNet]
    set q_net($flop) [[$inst findITerm Q] getNet]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# Find the chain ports
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port [list $in_port $out_port] {
        set term [$block findBTerm "$port\[$chain\]"]
        if {$term eq "NULL"} {
            error "scan_stitch: no port $port\[$chain\]"
        }
        set box [$term getBBox]
        set port_term($port,$chain) $term
        set port_point($port,$chain) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}

# Start each chain on the flop nearest its scan input. No lockup latch can
# stand before the first flop, so a start beyond reach is pulled toward the
# pin. Synchronizers neither start nor end a chain, because the hop after
# a start and the end both take a lockup latch.
set free {}
set candidates {}
foreach flop $flops {
    if {$sync($flop)} {
        lappend free $flop
    } else {
        lappend candidates $flop
    }
}
if {[llength $candidates] < 2 * $chain_count} {
    error "scan_stitch: [llength $candidates] flops may start or end a chain, $chain_count chains need [expr {2 * $chain_count}]"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flop [scan_nearest candidates $port_point($in_port,$chain)]
    set start($chain) $flop
    set reach [scan_distance $point($flop) $port_point($in_port,$chain)]
    if {$reach > $hop_limit} {
        lassign $port_point($in_port,$chain) pin_x pin_y
        lassign $point($flop) x y
        set share [expr {($hop_limit - 20.0) / $reach}]
        set point($flop) [list [expr {$pin_x + ($x - $pin_x) * $share}] [expr {$pin_y + ($y - $pin_y) * $share}]]
        scan_place $flop_inst($flop) $point($flop)
        puts "scan_stitch: chain $chain starts on [$flop_inst($flop) getName], moved from [format %.1f $reach] um of its pin to [format %.1f [expr {$hop_limit - 20.0}]]"
    }
}

# End each chain on the flop nearest its scan output
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end($chain) [scan_nearest candidates $port_point($out_port,$chain)]
}
set free [concat $free $candidates]

# Give each chain the next slice of the other flops from west to east, so
# that all chains have the same length within one flop
set sorted [lsort -real -index 1 [lmap flop $free {list $flop [lindex $point($flop) 0]}]]
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    set slice($chain) [lmap entry [lrange $sorted $taken [expr {$taken + $length - 3}]] {lindex $entry 0}]
    incr taken [expr {$length - 2}]
}

# Keep each synchronizer's first stage in the slice of its nearest other
# flop, since its next hop must stay within reach. It trades places with the
# flop of that slice nearest to it, which keeps the lengths.
foreach flop $free {
    if {!$sync($flop)} continue
    set home -1
    foreach chain [array names slice] {
        if {$flop in $slice($chain)} {
            set home $chain
        }
    }
    set nearest ""
    set nearest_distance 1e30
    foreach chain [array names slice] {
        foreach other $slice($chain) {
            if {$other == $flop || $sync($other)} continue
            set distance [scan_distance $point($flop) $point($other)]
            if {$distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
                set nearest_chain $chain
            }
        }
    }
    if {$nearest eq "" || $home < 0 || $nearest_chain == $home} continue
    set swap ""
    set swap_distance 1e30
    foreach other $slice($nearest_chain) {
        if {$other == $nearest || $sync($other)} continue
        set distance [scan_distance $point($flop) $point($other)]
        if {$distance < $swap_distance} {
            set swap $other
            set swap_distance $distance
        }
    }
    if {$swap eq ""} continue
    set slice($home) [lreplace $slice($home) [lsearch -exact $slice($home) $flop] [lsearch -exact $slice($home) $flop] $swap]
    set slice($nearest_chain) [lreplace $slice($nearest_chain) [lsearch -exact $slice($nearest_chain) $swap] \
        [lsearch -exact $slice($nearest_chain) $swap] $flop]
    puts "scan_stitch: [$flop_inst($flop) getName] joins chain $nearest_chain beside [$flop_inst($nearest) getName]"
}

# Order each chain through its slice: nearest neighbour from the start, then
# two-opt with both ends held. A hop beyond reach costs extra, so that the
# order needs few lockup latches. Two hops are barred: one beyond reach
# after a synchronizer, and one into a flop whose data the last flop gives,
# which would put its scan and data inputs on one net.
proc scan_barred {a b} {
    upvar point point sync sync hop_limit hop_limit data_net data_net q_net q_net
    return [expr {$q_net($a) eq $data_net($b) || ($sync($a) && [scan_distance $point($a) $point($b)] > $hop_limit)}]
}
proc scan_cost {a b} {
    upvar point point sync sync hop_limit hop_limit data_net data_net q_net q_net
    set distance [scan_distance $point($a) $point($b)]
    if {[scan_barred $a $b]} {
        return [expr {$distance + 1e6}]
    }
    if {$distance > $hop_limit} {
        return [expr {$distance + 1000.0}]
    }
    return $distance
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set path [list $start($chain)]
    set left $slice($chain)
    while {[llength $left] > 0} {
        set last [lindex $path end]
        set allowed [lmap flop $left {if {[scan_barred $last $flop]} continue; set flop}]
        if {[llength $allowed] == 0} {
            set allowed $left
        }
        set next [scan_nearest allowed $point($last)]
        set left [lsearch -all -inline -not -exact $left $next]
        lappend path $next
    }
    lappend path $end($chain)

    set length [llength $path]
    set improved 1
    set passes 0
    while {$improved && $passes < 50} {
        set improved 0
        incr passes
        for {set i 0} {$i < $length - 3} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            set ab [scan_cost $a $b]
            for {set k [expr {$i + 2}]} {$k < $length - 1} {incr k} {
                set c [lindex $path $k]
                set d [lindex $path [expr {$k + 1}]]
                if {[scan_cost $a $c] + [scan_cost $b $d] >= $ab + [scan_cost $c $d] - 0.001} continue

                # Keep the reversed stretch free of barred hops
                set reversed [lreverse [lrange $path [expr {$i + 1}] $k]]
                set clean 1
                foreach from [lrange $reversed 0 end-1] to [lrange $reversed 1 end] {
                    if {[scan_barred $from $to]} {
                        set clean 0
                        break
                    }
                }
                if {!$clean} continue
                set path [concat [lrange $path 0 $i] $reversed [lrange $path [expr {$k + 1}] end]]
                set b [lindex $path [expr {$i + 1}]]
                set ab [scan_cost $a $b]
                set improved 1
            }
        }
    }
    # Move a synchronizer that still hops beyond reach to the cheapest place
    # where both its hops are allowed. Where no flop of the chain lies within
    # reach, the synchronizer and the stage that it drives are moved, side by
    # side, toward the nearest one.
    for {set i 1} {$i < $length - 1} {incr i} {
        set flop [lindex $path $i]
        if {![scan_barred $flop [lindex $path [expr {$i + 1}]]]} continue
        set rest [lreplace $path $i $i]
        set best -1
        set best_cost 1e30
        set near -1
        set near_distance 1e30
        for {set k 0} {$k < [llength $rest] - 1} {incr k} {
            set a [lindex $rest $k]
            set b [lindex $rest [expr {$k + 1}]]
            if {$q_net($a) eq $data_net($flop) || $q_net($flop) eq $data_net($b)} continue
            set distance [scan_distance $point($flop) $point($b)]
            if {$distance < $near_distance} {
                set near $k
                set near_distance $distance
            }
            if {[scan_barred $a $flop] || [scan_barred $flop $b]} continue
            set cost [expr {[scan_cost $a $flop] + [scan_cost $flop $b] - [scan_cost $a $b]}]
            if {$cost < $best_cost} {
                set best $k
                set best_cost $cost
            }
        }
        if {$best < 0 && $near >= 0} {
            set best $near
            set target $point([lindex $rest [expr {$near + 1}]])
            set share [expr {1.0 - ($hop_limit - 20.0) / $near_distance}]
            set shift_x [expr {([lindex $target 0] - [lindex $point($flop) 0]) * $share}]
            set shift_y [expr {([lindex $target 1] - [lindex $point($flop) 1]) * $share}]
            foreach moved [concat $flop [lmap other $flops {if {$data_net($other) ne $q_net($flop)} continue; set other}]] {
                set point($moved) [list [expr {[lindex $point($moved) 0] + $shift_x}] [expr {[lindex $point($moved) 1] + $shift_y}]]
                scan_place $flop_inst($moved) $point($moved)
            }
            puts "scan_stitch: [$flop_inst($flop) getName] and its next stage moved [format %.1f [expr {abs($shift_x) + abs($shift_y)}]] um toward its chain"
        }
        if {$best >= 0} {
            set path [linsert $rest [expr {$best + 1}] $flop]
            puts "scan_stitch: chain $chain takes [$flop_inst($flop) getName] at place [expr {$best + 1}]"
        }
    }

    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        if {[scan_barred $from $to]} {
            error "scan_stitch: chain $chain cannot avoid the hop from [$flop_inst($from) getName] to [$flop_inst($to) getName]"
        }
    }
    set order($chain) $path
}

# Put a lockup latch beside a flop, clocked with it and reset never, and
# return the net that it drives
proc scan_lockup {masters name flop_inst point} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [dict get $masters lockup] $name]
    set tie   [odb::dbInst_create $block [dict get $masters tie] ${name}_tie]
    set high  [odb::dbNet_create $block ${name}_high]
    set out   [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [[$flop_inst findITerm Q] getNet]
    [$latch findITerm GATE_N] connect [[$flop_inst findITerm CLK] getNet]
    [$latch findITerm Q] connect $out
    scan_place $latch $point
    scan_place $tie $point
    return $out
}

# Wire the chains. A hop beyond reach starts at a lockup latch beside the
# flop that launches it, which holds the data through the low phase of that
# flop's clock.
set lockup_count 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set latches 0
    set wire 0.0
    set longest 0.0

    # Buffer the scan input at its pin, and keep the buffer through repair,
    # which would otherwise take it out on the short path to the first flop
    set buffer [odb::dbInst_create $block [dict get $masters buffer] scan_in_buffer_$chain]
    set feed [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect [$port_term($in_port,$chain) getNet]
    [$buffer findITerm X] connect $feed
    scan_place $buffer $port_point($in_port,$chain)
    $buffer setDoNotTouch 1

    set previous ""
    set previous_point $port_point($in_port,$chain)
    foreach flop $order($chain) {
        set hop [scan_distance $previous_point $point($flop)]
        if {$previous ne "" && $hop > $hop_limit} {
            if {$sync($previous)} {
                error "scan_stitch: chain $chain needs a lockup latch after the synchronizer [$flop_inst($previous) getName]"
            }
            lassign $previous_point x y
            set feed [scan_lockup $masters scan_lockup_${chain}_$latches $flop_inst($previous) [list [expr {$x + 3.0}] $y]]
            incr latches
        } else {
            set longest [expr {max($longest, $hop)}]
        }
        set wire [expr {$wire + $hop}]
        set term [$flop_inst($flop) findITerm SCD]
        $term disconnect
        $term connect $feed
        set feed [[$flop_inst($flop) findITerm Q] getNet]
        set previous $flop
        set previous_point $point($flop)
    }

    # End on a lockup latch beside the last flop, and free the scan output
    # of the constant that the netlist gives it
    lassign $previous_point x y
    set feed [scan_lockup $masters scan_lockup_${chain}_end $flop_inst($previous) [list [expr {$x + 3.0}] $y]]
    incr latches
    set out_net [$port_term($out_port,$chain) getNet]
    foreach term [$out_net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        $term disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $driver
        }
    }

    # Buffer the scan output at its pin
    set buffer [odb::dbInst_create $block [dict get $masters buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $out_net
    scan_place $buffer $port_point($out_port,$chain)
    $buffer setDoNotTouch 1

    incr lockup_count $latches
    lappend lengths [llength $order($chain)]
    puts [format "scan_stitch: chain %d: %d flops, %d lockup latches, %.0f um of hops, longest hop without a latch %.1f um" \
        $chain [llength $order($chain)] $latches $wire $longest]
}

# Check that every scan flop reads its scan data from a chain
set unstitched 0
foreach flop $flops {
    if {[[$flop_inst($flop) findITerm SCD] getNet] eq $data_net($flop)} {
        incr unstitched
    }
}
if {$unstitched > 0} {
    error "scan_stitch: $unstitched scan flops read their own data as scan data"
}
puts "scan_stitch: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockup_count lockup latches"

# Join the new cells to the supplies
global_connect
