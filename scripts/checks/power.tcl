# Power of one workload on the final netlist

set top  $::env(POWER_TOP)
# The constraints are read at global level and set variables of their own
# (name among them), so the workload is named by a variable that they do not set
set workload $::env(POWER_NAME)
set out  $::env(POWER_OUT)
file mkdir $out
puts "power: $top, workload $workload"

# Read the typical corner and link the levels
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $top

# Read the extracted parasitics, the partitions' by their instance path
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}
foreach {instance spef} $::env(POWER_BLOCK_SPEFS) {
    read_spef -path $instance $spef
}

# Read the functional constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Read the activity of the workload's window; the dump is in ps
set begin [expr {round($::env(POWER_FROM_NS) * 1000)}]
set end   [expr {round($::env(POWER_TO_NS) * 1000)}]
puts "power: activity of $::env(POWER_SCOPE) from $::env(POWER_FROM_NS) to $::env(POWER_TO_NS) ns"
read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $begin -end_time $end $::env(POWER_VCD)

report_activity_annotation > $out/$workload.annotation.rpt
report_power -digits 5 > $out/$workload.power.rpt
report_power -digits 5 -format json > $out/$workload.power.json
puts "power: [exec cat $out/$workload.annotation.rpt]"
puts "power: [exec cat $out/$workload.power.rpt]"
