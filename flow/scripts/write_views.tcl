# Abstract and timing view of a level

set corner $::env(VIEW_CORNER)
set name   $::env(VIEW_NAME)
file mkdir $::env(VIEW_DIR)
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]

# Load this corner alone, so that its clock-to-output delays stay its own
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)

# Leave out the constraints' driving cells, which the model would count
# into every arc from the clock port. Behind a clock tree the constraints
# propagate the clocks themselves.
set ::timing_views 1
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
puts "write_views: [file join $::env(VIEW_DIR) ${name}_$corner.lib]"
