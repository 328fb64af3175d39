# Metal revision: connections

# The revision's change is the ID register's revision byte, 0x01 to 0x02.
# In the routed netlist the register file's read data for bit 0 is a NAND
# of the registers' terms, one input of which is the ID address decode
# (low at address 0x000), and bit 1's is a NAND of its own terms without
# it. The decode leaves bit 0's gate for one of that gate's other inputs,
# and bit 1's gate takes (term AND decode) from a spare NAND2 and a spare
# inverter on the input named below. Names are those of the frozen netlist.
set bit0_register {u_ctl_core.reply_rdata[0]$_DFF_P_}
set bit1_register {u_ctl_core.reply_rdata[1]$_DFF_P_}
set bit1_input C
set new_net_inverted eco_id_bit1_n
set new_net eco_id_bit1

set out $::env(ECO_LIST_DIR)
file mkdir $out

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set eco_stage metal_eco
source [file join [file dirname [info script]] metal_eco_common.tcl]

# Find bit 0's gate and the decode
set register0 [find_inst $bit0_register]
set or0 [driver [pin_net $register0 D]]
expect_master $or0 sg13g2_a21o_*
set terms0 [driver [pin_net $or0 A1]]
expect_master $terms0 sg13g2_nand4_*
set decode_pin ""
foreach pin {A B C D} {
    set candidate [driver [pin_net $terms0 $pin]]
    if {[string match sg13g2_nand3b_* [master_of $candidate]]} {
        set decode_pin $pin
        set decode [pin_net $terms0 $pin]
    }
}
if {$decode_pin == ""} {
    fail "no input of [$terms0 getName] comes from the ID decode"
}
set decoder [driver $decode]
puts "metal_eco: bit 0 terms [$terms0 getName] ([master_of $terms0]), decode [$decode getName] on pin $decode_pin from [$decoder getName] ([master_of $decoder])"

# The decode's gate takes the address's upper bits as one term
set upper_zero [driver [pin_net $decoder B]]
expect_master $upper_zero sg13g2_and4_*

# Bit 0: the decode pin joins the net of the next input of the same gate,
# so that the NAND4 computes the NAND3 of its other terms
set keep_pin [lindex [lsearch -all -inline -not -exact {A B C D} $decode_pin] end]
set keep_net [pin_net $terms0 $keep_pin]
puts "metal_eco: bit 0: [$terms0 getName]/$decode_pin moves from [$decode getName] to [$keep_net getName] (pin $keep_pin)"

# Find bit 1's gate
set register1 [find_inst $bit1_register]
set or1 [driver [pin_net $register1 D]]
expect_master $or1 sg13g2_a21o_*
set terms1 [driver [pin_net $or1 A1]]
expect_master $terms1 sg13g2_nand3_*
set term_net [pin_net $terms1 $bit1_input]
if {[llength [$term_net getITerms]] != 2} {
    fail "[$term_net getName] has more than the one load [$terms1 getName]/$bit1_input"
}
if {[pin_net [find_inst [$or0 getName]] A2] != [pin_net $or1 A2]} {
    fail "bits 0 and 1 are not read under the same register-read term"
}
puts "metal_eco: bit 1 terms [$terms1 getName] ([master_of $terms1]), input $bit1_input on [$term_net getName]"

# Patch points only on nets routed on Metal4 and below
set held_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
foreach net [list $decode $keep_net $term_net] {
    foreach layer [net_layers $net] {
        if {[lsearch -exact $held_layers $layer] >= 0} {
            fail "[$net getName] has wires on $layer"
        }
    }
}

# Free spares of the clusters of the changed pin's region
set pin_location [location_um $terms1]
set region [region_of $terms1]
set clusters [free_spares $::env(ECO_SPARES) $region $::env(SPARE_TIE_CELL)]
if {[dict size $clusters] == 0} {
    fail "no free spare in region $region"
}

# Take the nearest cluster with a free NAND2 and inverter, and in it the
# pair whose inputs sit on the fewest ties
set best ""
foreach cluster [dict keys $clusters] {
    set members [dict get $clusters $cluster]
    set nands [lmap inst $members {expr {[string match sg13g2_nand2_* [master_of $inst]] ? $inst : [continue]}}]
    set inverters [lmap inst $members {expr {[string match sg13g2_inv_* [master_of $inst]] ? $inst : [continue]}}]
    foreach nand $nands {
        foreach inverter $inverters {
            set ties [lsort -unique [lmap iterm [concat [$nand getITerms] [$inverter getITerms]] {
                expr {[$iterm isInputSignal] && [$iterm getNet] != "NULL" ? [[$iterm getNet] getName] : [continue]}
            }]]
            set reach [expr {max([distance_um [location_um $nand] $pin_location], [distance_um [location_um $inverter] $pin_location])}]
            set score [list [expr {round($reach / 10.0)}] [llength $ties] $reach]
            if {$best == "" || [lindex $score 0] < [lindex $best 0] ||
                ([lindex $score 0] == [lindex $best 0] && ([lindex $score 1] < [lindex $best 1] ||
                 ([lindex $score 1] == [lindex $best 1] && [lindex $score 2] < [lindex $best 2])))} {
                set best [list {*}$score $cluster $nand $inverter $ties]
            }
        }
    }
}
lassign $best reach_rounded tie_count reach cluster spare_nand spare_inverter tie_names
puts "metal_eco: spares [$spare_nand getName] and [$spare_inverter getName] of cluster $region $cluster, [format %.1f $reach] um from [$terms1 getName], ties $tie_names"

# Layers of every changed net before the edit
set tie_nets [lmap name $tie_names {$block findNet $name}]
set changed [list $decode rewired $keep_net rewired $term_net rewired]
foreach net $tie_nets {
    lappend changed $net tie
}
set before [dict create]
foreach {net change} $changed {
    dict set before [$net getName] [net_layers $net]
}

# Clear dont-touch on the two spares and their ties only
foreach object [concat [list $spare_nand $spare_inverter] $tie_nets] {
    $object setDoNotTouch 0
}

# Bit 0: move the decode pin
set iterm [$terms0 findITerm $decode_pin]
$iterm disconnect
$iterm connect $keep_net

# Bit 1: term AND decode from the spares
set inverted [odb::dbNet_create $block $new_net_inverted]
set result [odb::dbNet_create $block $new_net]
foreach iterm [$spare_nand getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
[$spare_nand findITerm A] connect $term_net
[$spare_nand findITerm B] connect $decode
[$spare_nand findITerm Y] connect $inverted
[$spare_inverter findITerm A] disconnect
[$spare_inverter findITerm A] connect $inverted
[$spare_inverter findITerm Y] connect $result
set iterm [$terms1 findITerm $bit1_input]
$iterm disconnect
$iterm connect $result
lappend changed $inverted new $result new

# Mark the spares and their ties again
foreach object [concat [list $spare_nand $spare_inverter] $tie_nets] {
    $object setDoNotTouch 1
}

# Take the changed nets' wires off, and write the lists of changed nets and
# used spares
write_eco_lists $out $changed $before [list [list $spare_nand $region $cluster] [list $spare_inverter $region $cluster]]

write_def $::env(ECO_PATCH_DEF)
puts "metal_eco: [expr {[llength $changed] / 2}] nets changed, 2 spares used, written $::env(ECO_PATCH_DEF)"
