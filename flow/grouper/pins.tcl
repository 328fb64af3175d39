# Top pins

# The flow sources this file inside a procedure: share what the procedure
# below reads.
global block dbu die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Place a bin port level with the partition pin that it feeds or reads, so
# that the register between them lies on a straight route.
proc place_beside {port inst pin side} {
  set box [[$inst findITerm $pin] getBBox]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
  set x [expr {$side eq "west" ? 0.0 : double([$::die xMax]) / $::dbu}]
  place_pin -pin_name $port -layer Metal3 -location [list $x $y] -force_to_die_boundary
}

# Place the bin inputs and cleaned outputs of each IF
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_if$index]
  place_beside "bin_valid\[$index\]" $inst in_valid west
  place_beside "bin_first\[$index\]" $inst in_first west
  place_beside "clean_valid\[$index\]" $inst out_valid east
  place_beside "clean_first\[$index\]" $inst out_first east
  for {set bit 0} {$bit < 12} {incr bit} {
    set top_bit [expr {12 * $index + $bit}]
    foreach {port pin} {bin_main_re in_main_re bin_main_im in_main_im bin_ref_re in_ref_re bin_ref_im in_ref_im} {
      place_beside "$port\[$top_bit\]" $inst "$pin\[$bit\]" west
    }
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    set top_bit [expr {16 * $index + $bit}]
    place_beside "clean_re\[$top_bit\]" $inst "out_re\[$bit\]" east
    place_beside "clean_im\[$top_bit\]" $inst "out_im\[$bit\]" east
  }
}

# Place the clock in the middle of the west edge, where its trunk starts
place_pin -pin_name clk -layer Metal3 -location [list 0.0 [expr {double([$die yMax]) / 2 / $dbu}]] -force_to_die_boundary

# Spread the scan ports along the south edge
# Each chain starts and ends on a flop within reach of its own pair of pins,
# so the pairs stand under the south strip's logic, west to east, each
# scan_out pin 10 um east of its scan_in pin.
set scan_west 200.0
set scan_east 2950.0
set scan_chains 32
set scan_pitch [expr {($scan_east - $scan_west) / ($scan_chains - 1)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$scan_west + $chain * $scan_pitch}]
  place_pin -pin_name "scan_in\[$chain\]" -layer Metal2 -location [list $x 0.0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer Metal2 -location [list [expr {$x + 10.0}] 0.0] -force_to_die_boundary
}

# Keep every other port on the south edge
# The pin placer chooses their places along it once the cells have a first
# placement.
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend south [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
puts "Pins: [expr {[llength [$block getBTerms]] - [llength $south]}] placed beside the partitions, [llength $south] held to the south edge"
