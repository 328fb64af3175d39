# Metal revision 2: connections

# The revision turns ID's revision byte to 0x03 and closes three residual
# memory reads at 150 MHz, on release 1.3's routed top. Bit 0's gate takes
# the ID decode again on the pin that release 1.3 moved off it, and bit 1
# keeps release 1.3's spares. The first residual memory's read port is
# clocked from its leaf buffer's input net, which launches its reads one
# buffer earlier. The collar register that takes the fourth memory's bit 28
# is clocked through a spare buffer, which captures one buffer later.
# Names are those of release 1.3's netlist.
set bit0_register {u_ctl_core.reply_rdata[0]$_DFF_P_}
set memory u_mem_resid1.u_macro
set memory_clock A_CLK
set register {u_collar_resid3.read_data[28]$_DFF_P_}
set register_clock CLK
set delayed_net eco_read_data_28_clk

# The kit's fanout limit, which binds clock nets too, and the layers that the
# revision holds as they were, unless the variant gives them
set max_loads [expr {[info exists ::env(ECO_MAX_LOADS)] ? $::env(ECO_MAX_LOADS) : 8}]
set held_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
if {[info exists ::env(ECO_HELD_LAYERS)] && $::env(ECO_HELD_LAYERS) != ""} {
    set held_layers $::env(ECO_HELD_LAYERS)
}

set out $::env(ECO_LIST_DIR)
file mkdir $out

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set eco_stage metal_eco2
source [file join [file dirname [info script]] metal_eco_common.tcl]

proc loads {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# Reject a net with wires on a held layer
proc check_layers {net} {
    foreach layer [net_layers $net] {
        if {[lsearch -exact $::held_layers $layer] >= 0} {
            fail "[$net getName] has wires on $layer"
        }
    }
}

# Reject a clock net that would take a load beyond the fanout limit
proc check_room {net} {
    if {[loads $net] >= $::max_loads} {
        fail "clock net [$net getName] already drives [loads $net] pins"
    }
}

# ID bit 0: find the gate and the pin that release 1.3 moved. That pin
# shares its net with the gate's next input, and the decode is the input of
# release 1.3's spare NAND that comes from the ID address decode.
set register0 [find_inst $bit0_register]
set or0 [driver [pin_net $register0 D]]
expect_master $or0 sg13g2_a21o_*
set terms0 [driver [pin_net $or0 A1]]
expect_master $terms0 sg13g2_nand4_*
set shared {}
foreach pin {A B C D} {
    foreach other {A B C D} {
        if {$other > $pin && [pin_net $terms0 $pin] == [pin_net $terms0 $other]} {
            lappend shared $pin $other
        }
    }
}
if {[llength $shared] != 2} {
    fail "[$terms0 getName] has [expr {[llength $shared] / 2}] pairs of inputs on one net, not one"
}
lassign $shared keep_pin moved_pin
set keep_net [pin_net $terms0 $keep_pin]

set decode ""
set handle [open $::env(ECO_START_SPARES)]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line ,] name master region cluster net inputs
    if {![string match sg13g2_nand2_* $master]} {
        continue
    }
    foreach input $inputs {
        lassign [split $input =] pin net_name
        set candidate [$block findNet $net_name]
        if {$candidate != "NULL" && [string match sg13g2_nand3b_* [master_of [driver $candidate]]]} {
            set decode $candidate
        }
    }
}
close $handle
if {$decode == ""} {
    fail "no input of release 1.3's spare NAND comes from the ID decode"
}
set decoder [driver $decode]
expect_master [driver [pin_net $decoder B]] sg13g2_and4_*
puts "metal_eco2: bit 0: [$terms0 getName]/$moved_pin moves from [$keep_net getName] (pin $keep_pin) back to the decode [$decode getName] from [$decoder getName] ([master_of $decoder])"

# Memory read clock: the pin leaves its leaf buffer's output for its input
set macro [find_inst $memory]
set memory_leaf [pin_net $macro $memory_clock]
set leaf_buffer [driver $memory_leaf]
expect_master $leaf_buffer sg13g2_buf_*
set memory_trunk [pin_net $leaf_buffer A]
if {[$memory_trunk getSigType] != "CLOCK"} {
    fail "[$memory_trunk getName] is not a clock net"
}
check_room $memory_trunk
puts "metal_eco2: $memory/$memory_clock moves from [$memory_leaf getName] ([loads $memory_leaf] loads) to [$memory_trunk getName] ([loads $memory_trunk] loads), ahead of [$leaf_buffer getName] ([master_of $leaf_buffer])"

# Collar register clock: a free spare buffer of the nearest cluster in the
# register's region, on the inputs with the fewest ties
set capture [find_inst $register]
set register_leaf [pin_net $capture $register_clock]
if {[$register_leaf getSigType] != "CLOCK"} {
    fail "[$register_leaf getName] is not a clock net"
}
set register_location [location_um $capture]
set region [region_of $capture]
set clusters [free_spares $::env(ECO_SPARES) $region $::env(SPARE_TIE_CELL)]
set best ""
dict for {cluster members} $clusters {
    foreach spare $members {
        if {![string match sg13g2_buf_* [master_of $spare]]} {
            continue
        }
        set ties [lsort -unique [lmap iterm [$spare getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] != "NULL" ? [[$iterm getNet] getName] : [continue]}
        }]]
        set reach [distance_um [location_um $spare] $register_location]
        set score [list [expr {round($reach / 10.0)}] [llength $ties] $reach]
        if {$best == "" || [lindex $score 0] < [lindex $best 0] ||
            ([lindex $score 0] == [lindex $best 0] && ([lindex $score 1] < [lindex $best 1] ||
             ([lindex $score 1] == [lindex $best 1] && [lindex $score 2] < [lindex $best 2])))} {
            set best [list {*}$score $cluster $spare $ties]
        }
    }
}
if {$best == ""} {
    fail "no free spare buffer in region $region"
}
lassign $best reach_rounded tie_count reach cluster spare_buffer tie_names
puts "metal_eco2: $register/$register_clock on [$register_leaf getName] ([loads $register_leaf] loads) through [$spare_buffer getName] ([master_of $spare_buffer]) of cluster $region $cluster, [format %.1f $reach] um away, ties $tie_names"

# Layers of every changed net before the edit, none on a held layer
set tie_nets [lmap name $tie_names {$block findNet $name}]
set changed [list $keep_net rewired $decode rewired $memory_leaf rewired $memory_trunk rewired $register_leaf rewired]
foreach net $tie_nets {
    lappend changed $net tie
}
set before [dict create]
foreach {net change} $changed {
    check_layers $net
    dict set before [$net getName] [net_layers $net]
}

# Bit 0: the moved pin goes back to the decode
set iterm [$terms0 findITerm $moved_pin]
$iterm disconnect
$iterm connect $decode

# Memory read clock ahead of the leaf buffer
set iterm [$macro findITerm $memory_clock]
$iterm disconnect
$iterm connect $memory_trunk

# Collar register clock through the spare, whose dont-touch is cleared for
# the edit alone, with its tie's
foreach object [concat [list $spare_buffer] $tie_nets] {
    $object setDoNotTouch 0
}
set delayed [odb::dbNet_create $block $delayed_net]
$delayed setSigType CLOCK
foreach iterm [$spare_buffer getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
[$spare_buffer findITerm A] connect $register_leaf
[$spare_buffer findITerm X] connect $delayed
set iterm [$capture findITerm $register_clock]
$iterm disconnect
$iterm connect $delayed
foreach object [concat [list $spare_buffer] $tie_nets] {
    $object setDoNotTouch 1
}
lappend changed $delayed new

# Fanout of every changed clock net after the edit
foreach net [list $memory_leaf $memory_trunk $register_leaf $delayed] {
    if {[loads $net] > $max_loads} {
        fail "clock net [$net getName] drives [loads $net] pins"
    }
}

write_eco_lists $out $changed $before [list [list $spare_buffer $region $cluster]]
write_def $::env(ECO_PATCH_DEF)
puts "metal_eco2: [expr {[llength $changed] / 2}] nets changed, 1 spare used, written $::env(ECO_PATCH_DEF)"
