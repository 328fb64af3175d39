# Top level, functional mode
set constraint_mode func
# The core period follows the grade, which the reader sets (see the
# shared constraints)
set core_period ""
set control_period 20.0
set tap_period 50.0
set core_setup_uncertainty 0.2182
set control_setup_uncertainty 0.6
set tap_setup_uncertainty 1.5
set test_mode_value 0
set scan_en_value 0

# Read the shared constraints beside this file. The flow reads a copy of this
# file from its results folder, so fall back to the folder of its original.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir grouper.sdc]] && [info exists ::env(SDC_FILE)]} {
    set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $constraints_dir grouper.sdc]
