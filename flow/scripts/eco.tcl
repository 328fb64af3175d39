# Routed database ECO

set out $::env(ECO_REPORT_DIR)
file mkdir $out

# Extract the routed wires once and time each corner on its own copy. The
# kit's rules are nominal, so each corner scales their capacitance as
# ECO_CAP_SCALE gives, and the vias take the technology LEF's resistance,
# since the flow's set_layer_rc left a tenth of it in the database.
proc extract_corners {name} {
    set tech [ord::get_db_tech]
    set held {}
    foreach {layer ohms} $::via_resistance {
        set cut [$tech findLayer $layer]
        lappend held $cut [$cut getResistance]
        $cut setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {cut ohms} $held {
        $cut setResistance $ohms
    }
    write_spef $::out/$name.spef

    set handle [open $::out/$name.spef]
    set text [read $handle]
    close $handle
    foreach {corner scale} $::env(ECO_CAP_SCALE) {
        if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
            error "eco: no '*C_UNIT 1 PF' line in $::out/$name.spef"
        }
        set handle [open $::out/$name.$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $::out/$name.$corner.spef
        file delete $::out/$name.$corner.spef
    }
    file delete $::out/$name.spef
    report_parasitic_annotation -report_unannotated > $::out/$name.annotation.rpt
}

# Report the misses, and return the figures
proc measure {name} {
    report_check_types -violators -max_delay -min_delay -max_slew -max_capacitance -max_fanout \
        -digits 3 > $::out/$name.violators.rpt
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
        -digits 3 > $::out/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $::out/$name.hold.rpt
    set figures [dict create \
        setup_wns_ns [format %.3f [worst_slack -max]] \
        setup_tns_ns [format %.3f [total_negative_slack -max]] \
        hold_wns_ns  [format %.3f [worst_slack -min]] \
        hold_tns_ns  [format %.3f [total_negative_slack -min]] \
        max_slew     [sta::max_slew_violation_count] \
        max_cap      [sta::max_capacitance_violation_count] \
        max_fanout   [sta::max_fanout_violation_count]]
    puts "eco: $name: $figures"
    return $figures
}

# Write the figures side by side
proc write_table {before after} {
    set table [open $::out/eco.figures w]
    puts $table [format "%-14s %10s %10s" figure before after]
    dict for {key value} $before {
        puts $table [format "%-14s %10s %10s" $key $value [dict get $after $key]]
    }
    close $table
    puts [exec cat $::out/eco.figures]
}

# Take each via's resistance from the technology LEF
set via_resistance {}
set handle [open $::env(TECH_LEF)]
set lef [read $handle]
close $handle
foreach {match layer body} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1\M} $lef] {
    if {[regexp {TYPE\s+CUT\s*;} $body] && [regexp {\n\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} {
        lappend via_resistance $layer $ohms
    }
}

# Read both corners and the router's database
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT_ODB)

# Read the constraints with the clock tree built, so that the clocks are
# propagated and the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)

# Report what the routed database misses
extract_corners before
set before [measure before]

# Choose the repairs that the misses call for. Hold counts as missed below
# ECO_HOLD_GUARD, where a level's timer and sign-off's can disagree, and is
# then repaired up to the guard alone, since the level's margin was spent
# before routing.
set hold_guard 0.0
if {[info exists ::env(ECO_HOLD_GUARD)] && $::env(ECO_HOLD_GUARD) ne ""} {
    set hold_guard $::env(ECO_HOLD_GUARD)
}
source [file join [file dirname [info script]] unloaded.tcl]
set repairs {}
if {"unloaded" in $::env(ECO_REPAIRS) && [llength [unloaded_cells]] > 0} {
    puts "eco: [llength [unloaded_cells]] cells drive nothing"
    lappend repairs unloaded
}
dict with before {
    if {"design" in $::env(ECO_REPAIRS) && $max_slew + $max_cap + $max_fanout > 0} {
        lappend repairs design
    }
    if {"setup" in $::env(ECO_REPAIRS) && $setup_wns_ns < 0} {
        lappend repairs setup
    }
    if {"hold" in $::env(ECO_REPAIRS) && $hold_wns_ns < $hold_guard} {
        lappend repairs hold
    }
}
if {[llength $repairs] == 0} {
    dict with before {
        if {$setup_wns_ns < 0 || $hold_wns_ns < 0 || $max_slew + $max_cap + $max_fanout > 0} {
            puts "eco: ECO_REPAIRS leaves the misses alone, so the routed database is written unchanged"
        } else {
            puts "eco: nothing is violated, so the routed database is written unchanged"
        }
    }
    file copy -force $::env(ECO_INPUT_ODB) $::env(ECO_OUTPUT_ODB)
    write_table $before $before
    exit
}
puts "eco: repairs: $repairs"

# Note every cell's master and place, and every net's pins
set block [ord::get_db_block]
proc cell_place {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [list [[$term getInst] getName] [[$term getMTerm] getName] [cell_place [$term getInst]]]
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}
foreach inst [$block getInsts] {
    set placed([$inst getName]) [cell_place $inst]
}
foreach net [$block getNets] {
    set pins([$net getName]) [net_pins $net]
}

# Repair with the level's margins. Cells stay where they are, and the
# clock trees as they are.
remove_fillers
global_route -start_incremental
if {"unloaded" in $repairs} {
    puts "eco: removed [remove_unloaded] cells"
}
if {"design" in $repairs} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
        -skip_cell_moves -skip_placing_again -verbose
}
if {"hold" in $repairs} {
    set hold_margin $::env(HOLD_SLACK_MARGIN)
    if {$hold_guard > 0} {
        set hold_margin $hold_guard
    }
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again -verbose
}

# Legalize the new and resized cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists placed($name)] && $placed($name) eq [cell_place $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net whose pins changed or moved
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed($name)] || $placed($name) ne [cell_place $inst]} {
        incr cells
    }
}
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists pins($name)] && $pins($name) eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr nets
}
puts "eco: $cells cells new, resized or moved, $nets nets to route again"

# Route the changed nets
global_route -end_incremental
set route_args [list -output_drc $out/eco_route_drc.rpt -verbose 1]
if {$::env(OR_SEED) ne ""} {
    lappend route_args -or_seed $::env(OR_SEED)
}
if {$::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Cure antennas that the new wires broke
set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {[check_antennas -report_file $out/eco_antennas.rpt] > 0} {
    error "eco: antenna violations are left, listed in $out/eco_antennas.rpt"
}
if {[file size $out/eco_route_drc.rpt] > 0} {
    error "eco: the router left violations, listed in $out/eco_route_drc.rpt"
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database before extraction, which may drop the router's patches
set written $::env(ECO_OUTPUT_ODB).eco
write_db $written

# Report again
extract_corners after
set after [measure after]
write_table $before $after

# Keep the result only where no figure got worse
set worse {}
foreach key {setup_wns_ns hold_wns_ns} {
    if {[dict get $after $key] < 0 && [dict get $after $key] < [dict get $before $key]} {
        lappend worse $key
    }
}
foreach key {setup_tns_ns hold_tns_ns} {
    if {[dict get $after $key] < [dict get $before $key]} {
        lappend worse $key
    }
}
foreach key {max_slew max_cap max_fanout} {
    if {[dict get $after $key] > [dict get $before $key]} {
        lappend worse $key
    }
}
if {[llength $worse] > 0} {
    file delete $written
    error "eco: the repairs made $worse worse"
}
file rename -force $written $::env(ECO_OUTPUT_ODB)
puts "eco: wrote $::env(ECO_OUTPUT_ODB)"
