# Stage timing and area report

set out     $::env(REPORT_DIR)
set stage   $::env(REPORT_STAGE)
file mkdir $out

# Load both corners, the slow one first
define_corners slow fast
foreach lib $::env(REPORT_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)

# Behind the clock tree the constraints propagate the clocks themselves
if {[info exists ::env(REPORT_CLOCK_TREE)] && $::env(REPORT_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_RC_TCL)] && $::env(REPORT_RC_TCL) ne ""} {
    source $::env(REPORT_RC_TCL)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Take the parasitics of the stage: extracted, from global routes, or
# estimated on the placement
set parasitics placement
if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) ne ""} {
    set parasitics $::env(REPORT_PARASITICS)
}
if {$parasitics eq "spef" && [info exists ::env(RC_CAP_SCALE)] && $::env(RC_CAP_SCALE) ne ""} {
    # Scale the extraction's capacitance unit per corner
    set handle [open $::env(REPORT_SPEF)]
    set text [read $handle]
    close $handle
    foreach {corner scale} $::env(RC_CAP_SCALE) {
        if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
            error "report_stage: no '*C_UNIT 1 PF' line in $::env(REPORT_SPEF)"
        }
        set copy $out/$stage.$corner.spef
        set handle [open $copy w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $copy
        file delete $copy
    }
} elseif {$parasitics eq "spef"} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -$parasitics
}

# Report the worst paths and the constraints' gaps
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $out/$stage.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $out/$stage.hold.rpt
report_failing_paths -format tsv -max_count 50 -scene slow -file $out/$stage.failing.tsv
check_setup -verbose > $out/$stage.check_setup.rpt

# Count cells and area, fill and decap aside
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]} {
            incr flops
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Write the figures
set figures [open $out/$stage.figures w]
puts $figures "stage $stage"
puts $figures "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $figures "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $figures "hold_wns_ns [format %.3f [worst_slack -min]]"
foreach corner {slow fast} {
    puts $figures "setup_wns_${corner}_ns [format %.3f [worst_slack -max -scene $corner]]"
    puts $figures "hold_wns_${corner}_ns [format %.3f [worst_slack -min -scene $corner]]"
}
puts $figures "cells $cells"
puts $figures "flops $flops"
puts $figures "cell_area_um2 [format %.0f $cell_area]"
puts $figures "macro_area_um2 [format %.0f $macro_area]"
puts $figures "core_area_um2 [format %.0f $core_area]"
puts $figures "utilization_pct [format %.1f $utilization]"
close $figures
puts "report_stage: [exec cat $out/$stage.figures]"
