# IF partition, at-speed scan capture
set constraint_mode capture
# The core period and the scan_in budget follow the grade, which the
# reader sets (see the shared constraints)
set core_period ""
set scan_in_budget ""
set core_setup_uncertainty 0.2182
set test_mode_value 1
set scan_en_value 0

# Read the shared constraints beside this file. The flow reads a copy of this
# file from its results folder, so fall back to the folder of its original.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir canceller.sdc]] && [info exists ::env(SDC_FILE)]} {
    set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $constraints_dir canceller.sdc]
