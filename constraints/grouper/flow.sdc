# Top level, for the layout flow, with the test pins left free
set constraint_mode flow

# One layout serves both grades, so it is timed at the faster one
set core_period 6.6667
set control_period 20.0
set tap_period 50.0
set core_setup_uncertainty 0.2182
set control_setup_uncertainty 0.6
set tap_setup_uncertainty 1.5

# Read the shared constraints beside this file. The flow reads a copy of this
# file from its results folder, so fall back to the folder of its original.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir grouper.sdc]] && [info exists ::env(SDC_FILE)]} {
    set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $constraints_dir grouper.sdc]
