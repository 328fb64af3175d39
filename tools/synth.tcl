# Synthesis of one level

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top     [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set stages  [setting SYNTH_STAGES]
set reports [setting SYNTH_REPORTS]
foreach name {SYNTH_TOP SYNTH_NETLIST SYNTH_STAGES SYNTH_REPORTS SYNTH_RTL SYNTH_LIBS SYNTH_TECH_LEF} {
    if {[setting $name] eq ""} {
        error "synth.tcl: $name is not set"
    }
}
file mkdir $reports $stages [file dirname $netlist]

# Pin the threads; the netlist is the same at any count
set_thread_count [setting SYNTH_THREADS 1]

# Read the standard cells first, since the first library sets the units,
# and the macros' slow views last.
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]
read_lef -tech [setting SYNTH_TECH_LEF]
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}

# Keep every register of the source under its own name and polarity, so
# that the equivalence check and the RTL check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the hierarchy of hardened levels
set keep [setting SYNTH_KEEP_MODULES]
if {$keep ne ""} {
    set_keep_hierarchy -ports {*}$keep
}

# Read the sources
set rtl_options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] {
    lappend rtl_options -blackbox $box
}
foreach folder [setting SYNTH_INCLUDE] {
    lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]
link_design $top

# Read the constraints
foreach sdc [setting SYNTH_SDC] {
    set sdc_options {}
    foreach folder [setting SYNTH_SDC_DIRS] {
        lappend sdc_options -read_dir $folder
    }
    read_sdc {*}$sdc_options $sdc
}

# Keep every instantiated clock gate, also one that is always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ [setting SYNTH_CLOCK_GATE sg13g2_slgcp_1]"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates kept"


# Build the netlist
synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages

# Write the netlist and reports
write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 -format end > $reports/synth_ends.txt
report_checks -path_count 5 > $reports/synth_paths.txt
report_results
