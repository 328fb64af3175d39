# Abstract and timing view of a placed level

set corner $::env(VIEW_CORNER)
set name   $::env(VIEW_NAME)
file mkdir $::env(VIEW_DIR)

# Load this corner alone, so that its clock-to-output delays stay its own
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)

# Drop the constraints' driving cells, which the model would count into
# every arc from the clock port.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
