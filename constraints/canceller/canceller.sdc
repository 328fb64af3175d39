# IF partition constraints

# Grade
# The core clock has two grades, 137.5 MHz (the specification's, 7.2727 ns)
# and 150 MHz (6.6667 ns), on one layout. A mode file that follows the grade
# leaves core_period and scan_in_budget empty, and the reader supplies CORE_PERIOD_NS and SCAN_IN_BUDGET_NS:
# a sign-off configuration as its modes' variables, the project's own timing
# scripts from the make target's environment. The layout flow and scan shift
# set their own values.
# Use names of their own here, since this file is sourced at the global
# level of scripts that keep their own variables there.
foreach {grade_local grade_global} {core_period CORE_PERIOD_NS scan_in_budget SCAN_IN_BUDGET_NS} {
    if {[set $grade_local] ne ""} continue
    if {[info exists ::$grade_global]} {
        set $grade_local [set ::$grade_global]
    } elseif {[info exists ::env($grade_global)]} {
        set $grade_local $::env($grade_global)
    } else {
        error "constraints: $grade_global is not set; the sign-off configuration or the make target gives the grade"
    }
}
unset grade_local grade_global

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Propagate the clock again when the flow reads this file after the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
if {$constraint_mode ne "flow"} {
    # Hold the test pins at the mode's values: test_mode selects the raw reset
    # over its synchronizer, and scan_en opens every clock gate for the shift.
    set_case_analysis $test_mode_value [get_ports test_mode]
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Loads and drivers at the pins
set_load 0.020 [all_outputs]
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Bins from the top's input registers beside the west pins
set bin_inputs [get_ports {in_valid in_first in_main_re* in_main_im* in_ref_re* in_ref_im*}]
set_input_delay {*}$core_clock -max 1.5 $bin_inputs
set_input_delay {*}$core_clock -min 0.0 $bin_inputs

# Cleaned bins to the top's output registers beside the east pins
set clean_outputs [get_ports {out_valid out_first out_re* out_im*}]
set_output_delay {*}$core_clock -max 1.5 $clean_outputs
set_output_delay {*}$core_clock -min 0.0 $clean_outputs

# Settings and BIST commands from the south strip
set setting_inputs [get_ports {cfg_shift* cfg_adapt cfg_freeze cfg_clear bist_en* bist_cmd*}]
set_input_delay {*}$core_clock -max 3.6 $setting_inputs
set_input_delay {*}$core_clock -min 0.0 $setting_inputs

# Status to the south strip
set status_outputs [get_ports {stat_frame_err bist_fail*}]
set_output_delay {*}$core_clock -max 3.6 $status_outputs
set_output_delay {*}$core_clock -min 0.0 $status_outputs

# Scan segments
# The top's lockup latch opens on the falling edge and launches into scan_in,
# so that budget counts from the falling edge. The budget follows the grade
# (2.8 ns at 137.5 MHz and in the layout flow, 2.5 ns at 150 MHz; its
# derivation is in the specification, Sizes and margins). Each segment ends on
# a lockup latch of its own, and scan_out is taken by a rising-edge flop of the
# top. No false path goes into the first chain flop's scan data pin: the top
# bounds its clock-crossing scan hops by maximum delays into those pins.
set_input_delay {*}$core_clock -clock_fall -max $scan_in_budget [get_ports scan_in*]
set_input_delay {*}$core_clock -clock_fall -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 2.4 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Test pins in the flow
if {$constraint_mode eq "flow"} {
    set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {test_mode scan_en}]
}

# Core reset
# rst_n is asserted asynchronously and released through the partition's own
# synchronizer, or directly by the tester in test_mode. Bound its route to half
# a core period, the rest of the period being the top's, and time no removal.
set_max_delay 3.6 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
