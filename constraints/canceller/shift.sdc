# IF partition, scan shift from the tester
set constraint_mode shift
set core_period 40.0
set scan_in_budget 2.8
set core_setup_uncertainty 1.2
set test_mode_value 1
set scan_en_value 1

# Read the shared constraints beside this file. The flow reads a copy of this
# file from its results folder, so fall back to the folder of its original.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir canceller.sdc]] && [info exists ::env(SDC_FILE)]} {
    set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $constraints_dir canceller.sdc]
