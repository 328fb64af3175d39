# Top scan chains by placement

# The flow sources this file inside a procedure: share what the procedures
# below read.
global block dbu masters flop_inst point domain sync data_net q_net hop_limit glue
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set chain_count     $::env(SCAN_CHAINS)
set partition_width $::env(SCAN_PARTITION_CHAINS)
set hop_limit       $::env(SCAN_HOP_LIMIT)
set in_port         $::env(SCAN_IN_PORT)
set out_port        $::env(SCAN_OUT_PORT)
set sync_pattern    $::env(SCAN_SYNC_FIRST)
set anchor_clock    [lindex $::env(SCAN_CLOCKS) 0]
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
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc scan_term_point {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_place {inst point} {
    set core  [$::block getCoreArea]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {round([lindex $point 0] * $::dbu) - $width / 2}]
    set y [expr {round([lindex $point 1] * $::dbu) - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Take out the flop of a list nearest a point
proc scan_nearest {free_name target} {
    upvar $free_name free
    set best ""
    set best_distance 1e30
    foreach flop $free {
        set distance [scan_distance $::point($flop) $target]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    return $best
}

# Collect the scan flops with their clocks
# Only the scan clocks' flops carry SCD, since the TAP's flops were never
# swapped. The first stages of synchronizers are marked: no chain may end on
# one, and no lockup latch may follow one, since the synchronizer would then
# fan out.
set clock_of [dict create]
foreach clock $::env(SCAN_CLOCKS) {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        dict set clock_of [[sta::sta_to_db_inst $register] getName] $clock
    }
}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    if {![dict exists $clock_of [$inst getName]]} {
        error "scan_stitch: scan flop [$inst getName] is on none of the scan clocks"
    }
    set flop [llength $flops]
    lappend flops $flop
    set flop_inst($flop) $inst
    set point($flop) [scan_center $inst]
    set domain($flop) [dict get $clock_of [$inst getName]]
    set sync($flop) [string match $sync_pattern [$inst getName]]
    set data_net($flop) [[$inst findITerm D] getNet]
    set q_net($flop) [[$inst findITerm Q] getNet]
}
set flop_count [llength $flops]
set segment_count [expr {2 * $chain_count}]
puts "scan_stitch: $flop_count scan flops, [llength [lsearch -all [lmap flop $flops {set domain($flop)}] $anchor_clock]] of them on $anchor_clock"

# Find the chain ports and the partition pins of each chain
# Chain i enters partition i / 8 at its segment i mod 8.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port [list $in_port $out_port] {
        set term [$block findBTerm "$port\[$chain\]"]
        if {$term eq "NULL"} {
            error "scan_stitch: no port $port\[$chain\]"
        }
        set port_term($port,$chain) $term
        set port_point($port,$chain) [scan_term_point $term]
    }
    set partition [$block findInst u_if[expr {$chain / $partition_width}]]
    if {$partition eq "NULL"} {
        error "scan_stitch: no partition u_if[expr {$chain / $partition_width}] for chain $chain"
    }
    set segment [expr {$chain % $partition_width}]
    foreach port [list $in_port $out_port] {
        set term [$partition findITerm "$port\[$segment\]"]
        if {$term eq "NULL"} {
            error "scan_stitch: [$partition getName] has no pin $port\[$segment\]"
        }
        set partition_term($port,$chain) $term
        set partition_point($port,$chain) [scan_term_point $term]
    }
}

# Pick the chain ends
# Each chain starts on the core flop nearest its scan input and ends on the
# one nearest its scan output, since the port budgets count from the core
# clock. No lockup latch can stand at either end, so an end beyond reach is
# pulled toward its pin, to 40 um short of the reach, since legalization
# among the pins' crowd moves it again.
set candidates {}
set others {}
foreach flop $flops {
    if {$sync($flop) || $domain($flop) ne $anchor_clock} {
        lappend others $flop
    } else {
        lappend candidates $flop
    }
}
if {[llength $candidates] < $segment_count} {
    error "scan_stitch: [llength $candidates] flops may start or end a chain, $chain_count chains need $segment_count"
}
set reach [expr {$hop_limit - 40.0}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach role {start end} port [list $in_port $out_port] {
        set flop [scan_nearest candidates $port_point($port,$chain)]
        set anchor($role,$chain) $flop
        set distance [scan_distance $point($flop) $port_point($port,$chain)]
        if {$distance > $reach} {
            lassign $port_point($port,$chain) pin_x pin_y
            lassign $point($flop) x y
            set share [expr {$reach / $distance}]
            set point($flop) [list [expr {$pin_x + ($x - $pin_x) * $share}] [expr {$pin_y + ($y - $pin_y) * $share}]]
            scan_place $flop_inst($flop) $point($flop)
            puts [format "scan_stitch: chain %d %ss on %s, moved from %.1f um of its pin to %.1f" \
                $chain $role [$flop_inst($flop) getName] $distance $reach]
        }
    }
}
set free [concat $candidates $others]

# Judge a hop between two flops. A hop beyond reach or into the other
# clock needs a lockup latch. Two hops are barred: a latch after a
# synchronizer, and one into a flop whose data the last flop gives, which
# would put its scan and data inputs on one net.
proc scan_needs_latch {a b} {
    return [expr {$::domain($a) ne $::domain($b) || [scan_distance $::point($a) $::point($b)] > $::hop_limit}]
}
proc scan_barred {a b} {
    return [expr {$::q_net($a) eq $::data_net($b) || ($::sync($a) && [scan_needs_latch $a $b])}]
}
proc scan_cost {a b} {
    set distance [scan_distance $::point($a) $::point($b)]
    if {[scan_barred $a $b]} {
        return [expr {$distance + 1e6}]
    }
    if {[scan_needs_latch $a $b]} {
        return [expr {$distance + 1000.0}]
    }
    return $distance
}
# The flop that a joined pair passes its data on from
proc scan_tail {flop} {
    if {[info exists ::glue($flop)]} {
        return $::glue($flop)
    }
    return $flop
}

# Join each synchronizer's first stage to a follower
# The first stage may pass its data on only to a flop of its clock within
# reach, never to its own second stage, and the two travel together from
# here on, so that no slice boundary and no order parts them.
array set glue {}
set followers {}
foreach flop $free {
    if {!$sync($flop)} continue
    set best ""
    set best_distance 1e30
    foreach other $free {
        if {$sync($other) || $other in $followers || [scan_barred $flop $other] || [scan_needs_latch $flop $other]} continue
        set distance [scan_distance $point($flop) $point($other)]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "scan_stitch: no flop within reach can follow the synchronizer [$flop_inst($flop) getName]"
    }
    set glue($flop) $best
    lappend followers $best
}
set free [lmap flop $free {if {$flop in $followers} continue; set flop}]
puts "scan_stitch: [llength $followers] synchronizer first stages joined to a follower"

# Cut the other flops into slices along the layout
# The slices follow the west margin from north to south, the south strip
# from west to east and the east strip from south to north, so that each
# slice is one compact group. The flops of the second scan clock come last,
# so that as few slices as possible mix the clocks.
set die [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set west_margin $die_width
set south_strip $die_height
foreach inst [$block getInsts] {
    if {[regexp {^u_if[0-9]+$} [$inst getName]]} {
        set west_margin [expr {min($west_margin, double([[$inst getBBox] xMin]) / $dbu)}]
        set south_strip [expr {min($south_strip, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set keys {}
foreach flop $free {
    lassign $point($flop) x y
    if {$x < $west_margin && $y > $south_strip} {
        set position [expr {$die_height - $y}]
    } elseif {$y <= $south_strip || $x < $die_width / 2} {
        set position [expr {$die_height + $x}]
    } else {
        set position [expr {$die_height + $die_width + $y}]
    }
    if {$domain($flop) ne $anchor_clock} {
        set position [expr {$position + 2 * ($die_width + $die_height)}]
    }
    lappend keys [list $flop $position]
}
set sorted [lmap entry [lsort -real -index 1 $keys] {lindex $entry 0}]

# Fill the slices in that order. A joined pair that would overfill a slice
# waits for the next one, and the next single flop takes its place.
set total [expr {[llength $sorted] + [llength $followers]}]
set sorted_all $sorted
for {set slice 0} {$slice < $segment_count} {incr slice} {
    set length [expr {$total / $segment_count + ($slice < $total % $segment_count ? 1 : 0)}]
    set slice_flops($slice) {}
    set count 0
    set index 0
    while {$count < $length && $index < [llength $sorted]} {
        set flop [lindex $sorted $index]
        set size [expr {[info exists glue($flop)] ? 2 : 1}]
        if {$count + $size > $length} {
            incr index
            continue
        }
        lappend slice_flops($slice) $flop
        incr count $size
        set sorted [lreplace $sorted $index $index]
        set index 0
    }
    if {$count != $length} {
        error "scan_stitch: slice $slice holds $count flops, not $length"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $slice_flops($slice) {
        set sum_x [expr {$sum_x + [lindex $point($flop) 0]}]
        set sum_y [expr {$sum_y + [lindex $point($flop) 1]}]
    }
    set slice_point($slice) [list [expr {$sum_x / [llength $slice_flops($slice)]}] [expr {$sum_y / [llength $slice_flops($slice)]}]]
    set slice_mixed($slice) 0
    foreach flop $slice_flops($slice) {
        if {$domain($flop) ne $anchor_clock} {
            set slice_mixed($slice) 1
        }
    }
    set slice_length($slice) $length
}

# Give each chain a first and a second slice
# A first slice lies between the chain's start and its partition's scan
# input, a second between the partition's scan output and the chain's end.
# A slice that holds flops of the second clock goes first in its chain,
# where its last flop hands on to the partition's scan input. As a second
# slice it would hand on to the chain's end flop, which can stand far off,
# and a hop out of the second clock has under a nanosecond at speed.
# The cheapest pairs are taken first. A chain that got two long slices then
# trades its second slice with the nearest chain that has two short ones,
# so that the chains stay within one flop of each other.
set long_length [expr {$total / $segment_count + 1}]
set pairs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first_from  $point($anchor(start,$chain))
    set first_to    $partition_point($in_port,$chain)
    set second_from $partition_point($out_port,$chain)
    set second_to   $point($anchor(end,$chain))
    for {set slice 0} {$slice < $segment_count} {incr slice} {
        lappend pairs [list first $chain $slice \
            [expr {[scan_distance $first_from $slice_point($slice)] + [scan_distance $slice_point($slice) $first_to]}]]
        set cost [expr {[scan_distance $second_from $slice_point($slice)] + [scan_distance $slice_point($slice) $second_to]}]
        if {$slice_mixed($slice)} {
            set cost [expr {$cost + 1e6}]
        }
        lappend pairs [list second $chain $slice $cost]
    }
}
set used [dict create]
foreach pair [lsort -real -index 3 $pairs] {
    lassign $pair role chain slice
    if {[info exists assigned($role,$chain)] || [dict exists $used $slice]} continue
    set assigned($role,$chain) $slice
    dict set used $slice 1
}
# Trade slices of equal length between chains while that shortens the
# hops. Taking the cheapest pairs first leaves the last chains with slices
# far from their pins, and a hop of several millimetres behind a lockup
# latch costs half a cycle of repeaters at speed.
set cost_of [dict create]
foreach pair $pairs {
    lassign $pair role chain slice cost
    dict set cost_of $role,$chain,$slice $cost
}
set trades 0
set improved 1
while {$improved} {
    set improved 0
    foreach role {first second} {
        for {set a 0} {$a < $chain_count} {incr a} {
            for {set b [expr {$a + 1}]} {$b < $chain_count} {incr b} {
                set slice_a $assigned($role,$a)
                set slice_b $assigned($role,$b)
                if {$slice_length($slice_a) != $slice_length($slice_b)} continue
                set now [expr {[dict get $cost_of $role,$a,$slice_a] + [dict get $cost_of $role,$b,$slice_b]}]
                set then [expr {[dict get $cost_of $role,$a,$slice_b] + [dict get $cost_of $role,$b,$slice_a]}]
                if {$then < $now - 1.0} {
                    set assigned($role,$a) $slice_b
                    set assigned($role,$b) $slice_a
                    set improved 1
                    incr trades
                }
            }
        }
    }
}
puts "scan_stitch: $trades slice trades between chains"

proc scan_chain_length {chain} {
    upvar assigned assigned
    upvar slice_length slice_length
    return [expr {$slice_length($assigned(first,$chain)) + $slice_length($assigned(second,$chain))}]
}
set short_pair [expr {2 * ($long_length - 1)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[scan_chain_length $chain] <= $short_pair + 1} continue
    set best ""
    set best_distance 1e30
    for {set other 0} {$other < $chain_count} {incr other} {
        if {[scan_chain_length $other] != $short_pair} continue
        set distance [scan_distance $slice_point($assigned(second,$chain)) $slice_point($assigned(second,$other))]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "scan_stitch: no chain can trade a slice with chain $chain"
    }
    set slice $assigned(second,$chain)
    set assigned(second,$chain) $assigned(second,$best)
    set assigned(second,$best) $slice
}

# Order a path through flops between two fixed ends: nearest neighbour
# from the first end, then two-opt. Extra cost on hops that need a latch
# keeps the latches few. A joined pair moves as one, left from its follower.
proc scan_order {first middle last} {
    set path [list $first]
    set left $middle
    while {[llength $left] > 0} {
        set previous [scan_tail [lindex $path end]]
        set allowed [lmap flop $left {if {[scan_barred $previous $flop]} continue; set flop}]
        if {[llength $allowed] == 0} {
            set allowed $left
        }
        set next [scan_nearest allowed $::point($previous)]
        set left [lsearch -all -inline -not -exact $left $next]
        lappend path $next
    }
    lappend path $last

    set length [llength $path]
    set improved 1
    set passes 0
    while {$improved && $passes < 50} {
        set improved 0
        incr passes
        for {set i 0} {$i < $length - 3} {incr i} {
            set a [scan_tail [lindex $path $i]]
            set b [lindex $path [expr {$i + 1}]]
            set ab [scan_cost $a $b]
            for {set k [expr {$i + 2}]} {$k < $length - 1} {incr k} {
                set c [lindex $path $k]
                set d [lindex $path [expr {$k + 1}]]
                if {[scan_cost $a $c] + [scan_cost [scan_tail $b] $d] >= $ab + [scan_cost [scan_tail $c] $d] - 0.001} continue

                # Keep the reversed stretch free of barred hops
                set reversed [lreverse [lrange $path [expr {$i + 1}] $k]]
                set clean [expr {![scan_barred $a $c] && ![scan_barred [scan_tail $b] $d]}]
                foreach from [lrange $reversed 0 end-1] to [lrange $reversed 1 end] {
                    if {[scan_barred [scan_tail $from] $to]} {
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

    # Unfold the pairs
    set flops {}
    foreach flop $path {
        lappend flops $flop
        if {[info exists ::glue($flop)]} {
            lappend flops $::glue($flop)
        }
    }
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {[scan_barred $from $to]} {
            error "scan_stitch: no order avoids the hop from [$::flop_inst($from) getName] to [$::flop_inst($to) getName]"
        }
    }
    return $flops
}

# Order each segment
# A first segment runs from the chain's start flop to the flop of its slice
# nearest the partition's scan input, which must not be a synchronizer's
# first stage, since a lockup latch follows it. A second segment runs from
# the flop nearest the partition's scan output to the chain's end flop.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slice $slice_flops($assigned(first,$chain))
    set exits [lmap flop $slice {if {$sync($flop)} continue; set flop}]
    set last [scan_nearest exits $partition_point($in_port,$chain)]
    set middle [lsearch -all -inline -not -exact $slice $last]
    set order(first,$chain) [scan_order $anchor(start,$chain) $middle $last]

    set slice $slice_flops($assigned(second,$chain))
    set entry [scan_nearest slice $partition_point($out_port,$chain)]
    set order(second,$chain) [scan_order $entry $slice $anchor(end,$chain)]
}

# Put a lockup latch beside a flop, clocked with it and never reset, and
# return the net that it drives. The latch joins the flop's fence, or
# legalization would push it out of there.
proc scan_lockup {name flop_inst point} {
    set latch [odb::dbInst_create $::block [dict get $::masters lockup] $name]
    set tie   [odb::dbInst_create $::block [dict get $::masters tie] ${name}_tie]
    set group [$flop_inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $latch
        $group addInst $tie
    }
    set high  [odb::dbNet_create $::block ${name}_high]
    set out   [odb::dbNet_create $::block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [[$flop_inst findITerm Q] getNet]
    [$latch findITerm GATE_N] connect [[$flop_inst findITerm CLK] getNet]
    [$latch findITerm Q] connect $out
    scan_place $latch $point
    scan_place $tie $point
    return $out
}

# Wire a segment from a net onward, and return the net after its last flop.
# A hop beyond reach or into the other clock starts at a lockup latch beside
# the flop that launches it, which holds the data through the low phase of
# that flop's clock.
proc scan_wire {chain role path feed} {
    upvar latches latches longest longest wire wire
    set previous ""
    foreach flop $path {
        if {$previous ne ""} {
            set hop [scan_distance $::point($previous) $::point($flop)]
            if {[scan_needs_latch $previous $flop]} {
                lassign $::point($previous) x y
                set feed [scan_lockup scan_lockup_${chain}_$latches $::flop_inst($previous) [list [expr {$x + 3.0}] $y]]
                incr latches
            } else {
                set longest [expr {max($longest, $hop)}]
            }
            set wire [expr {$wire + $hop}]
        }
        set term [$::flop_inst($flop) findITerm SCD]
        $term disconnect
        $term connect $feed
        set feed [[$::flop_inst($flop) findITerm Q] getNet]
        set previous $flop
    }
    return $feed
}

# Follow a port's net through single buffers to the net that they end on,
# and move the buffers to the port, since they stood by the partition pin
proc scan_through_buffers {net point} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
                set next [[[$term getInst] findITerm X] getNet]
                scan_place [$term getInst] $point
                [$term getInst] setDoNotTouch 1
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return $net
        }
        set net $next
    }
    return $net
}

# Wire the chains
# The netlist joins each scan port to its partition pin, through the port
# buffers. The input's buffered net now feeds the chain's start flop, the
# partition's scan input takes the first segment's end latch, the
# partition's scan output feeds the second segment, and the end flop drives
# the output's buffer. The port buffers are kept through repair.
set lockup_count 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set latches 0
    set wire 0.0
    set longest [scan_distance $port_point($in_port,$chain) $point($anchor(start,$chain))]
    set longest [expr {max($longest, [scan_distance $port_point($out_port,$chain) $point($anchor(end,$chain))])}]

    # Free the partition pins
    set partition_in $partition_term($in_port,$chain)
    set partition_out $partition_term($out_port,$chain)
    $partition_in disconnect
    set feed [scan_through_buffers [$port_term($in_port,$chain) getNet] $port_point($in_port,$chain)]

    # Wire the first segment and end it on a latch into the partition
    set feed [scan_wire $chain first $order(first,$chain) $feed]
    set last [lindex $order(first,$chain) end]
    lassign $point($last) x y
    set feed [scan_lockup scan_lockup_${chain}_$latches $flop_inst($last) [list [expr {$x + 3.0}] $y]]
    incr latches
    $partition_in connect $feed

    # Wire the second segment from the partition's scan output
    set old_out [$partition_out getNet]
    $partition_out disconnect
    set from_partition [odb::dbNet_create $block scan_from_partition_$chain]
    $partition_out connect $from_partition
    set feed [scan_wire $chain second $order(second,$chain) $from_partition]

    # Hand what the partition drove to the end flop's output
    if {$old_out ne "NULL"} {
        foreach term [$old_out getITerms] {
            $term disconnect
            $term connect $feed
            if {[string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
                scan_place [$term getInst] $port_point($out_port,$chain)
                [$term getInst] setDoNotTouch 1
            }
        }
        foreach term [$old_out getBTerms] {
            set buffer [odb::dbInst_create $block [dict get $masters buffer] scan_out_buffer_$chain]
            $term disconnect
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $old_out
            $term connect $old_out
            scan_place $buffer $port_point($out_port,$chain)
            $buffer setDoNotTouch 1
        }
        if {[llength [$old_out getITerms]] == 0 && [llength [$old_out getBTerms]] == 0} {
            odb::dbNet_destroy $old_out
        }
    }

    set flops_here [expr {[llength $order(first,$chain)] + [llength $order(second,$chain)]}]
    incr lockup_count $latches
    lappend lengths $flops_here
    puts [format "scan_stitch: chain %d: %d + %d top flops around u_if%d segment %d, %d lockup latches, %.0f um of hops, longest hop without a latch %.1f um" \
        $chain [llength $order(first,$chain)] [llength $order(second,$chain)] [expr {$chain / $partition_width}] \
        [expr {$chain % $partition_width}] $latches $wire $longest]
}

# Check that every scan flop reads its scan data from a chain
set unstitched 0
foreach flop $flops {
    if {[[$flop_inst($flop) findITerm SCD] getNet] eq $data_net($flop) \
            || [[$flop_inst($flop) findITerm SCD] getNet] eq $q_net($flop)} {
        incr unstitched
    }
}
if {$unstitched > 0} {
    error "scan_stitch: $unstitched scan flops read their own data or output as scan data"
}
puts "scan_stitch: $flop_count top flops in $segment_count segments, $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] top flops, $lockup_count lockup latches"

# Join the new cells to the supplies
global_connect
