# Static drop of the supply nets at the typical corner

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(REPORT_SPEF)

# Feed each net on its top straps, which are the partition's pins, with the
# activity that the timer propagates from its default at the inputs
set figures [open $::env(REPORT_DIR)/$::env(REPORT_STAGE).ir.figures w]
foreach {net volts} $::env(REPORT_NETS) {
    set_pdnsim_net_voltage -net $net -voltage $volts
    sta::with_output_to_variable text {
        analyze_power_grid -net $net -source_type STRAPS \
            -voltage_file $::env(REPORT_DIR)/$::env(REPORT_STAGE).ir_$net.csv
    }
    puts $text
    foreach {key label} {power {Total power} drop {Worstcase IR drop} share {Percentage drop}} {
        if {[regexp "$label *: *(\[-+0-9.eE\]+)" $text -> value]} {
            puts $figures "${net}_$key $value"
        }
    }
}
close $figures
puts "report_ir: [exec cat $::env(REPORT_DIR)/$::env(REPORT_STAGE).ir.figures]"
