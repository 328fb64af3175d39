# Top-level constraints

# Grade
# The core clock has two grades, 137.5 MHz (the specification's, 7.2727 ns)
# and 150 MHz (6.6667 ns), on one layout. A mode file that follows the grade
# leaves core_period empty, and the reader supplies CORE_PERIOD_NS:
# a sign-off configuration as its modes' variables, the project's own timing
# scripts from the make target's environment. The layout flow and scan shift
# set their own values.
# Use names of their own here, since this file is sourced at the global
# level of scripts that keep their own variables there.
foreach {grade_local grade_global} {core_period CORE_PERIOD_NS} {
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

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $control_period [get_ports pclk]
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $control_setup_uncertainty [get_clocks pclk]
set_clock_uncertainty -setup $tap_setup_uncertainty [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk tck}]

# Propagate the clocks again when the flow reads this file after the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
if {$constraint_mode ne "flow"} {
    # Hold the test pins at the mode's values: test_mode selects the raw resets
    # over their synchronizers, and scan_en opens every clock gate for the shift.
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
set control_clock [at_mean_arrival pclk]
set tap_clock [at_mean_arrival tck]

# In scan shift every port has 40% of its clock's period
if {$constraint_mode eq "shift"} {
    set bin_budget [expr {0.4 * $core_period}]
    set clean_budget [expr {0.4 * $core_period}]
    set control_budget [expr {0.4 * $control_period}]
} else {
    set bin_budget 2.9
    set clean_budget 3.3
    set control_budget 9.0
}

# Bin stream in
set_input_delay {*}$core_clock -max $bin_budget [get_ports bin_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports bin_*]

# Cleaned bins out
set_output_delay {*}$core_clock -max $clean_budget [get_ports clean_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports clean_*]

# Control port
set_input_delay {*}$control_clock -max $control_budget [get_ports {ctl_req ctl_write ctl_addr* ctl_wdata*}]
set_input_delay {*}$control_clock -min 0.0 [get_ports {ctl_req ctl_write ctl_addr* ctl_wdata*}]
set_output_delay {*}$control_clock -max $control_budget [get_ports {ctl_ack ctl_rdata* ctl_err}]
set_output_delay {*}$control_clock -min 0.0 [get_ports {ctl_ack ctl_rdata* ctl_err}]

# TAP
set_input_delay {*}$tap_clock -max [expr {0.4 * $tap_period}] [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap_clock -max [expr {0.4 * $tap_period}] [get_ports jtag_tdo]
set_output_delay {*}$tap_clock -min 0.0 [get_ports jtag_tdo]

# Scan chains
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Test pins in the flow
if {$constraint_mode eq "flow"} {
    set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {test_mode scan_en}]

    # The flow leaves the test pins free so that both the functional and the
    # shift paths of every scan flop are timed and repaired. The pins are
    # static in every mode and the sign-off modes hold them by case analysis.
    # In the flow, paths from the pins themselves are bounded by the test
    # protocol's settling time, two shift periods of 40 ns before the launch
    # pulse (plan, Test), and not checked for hold, which a static pin cannot
    # break. Their buffer trees are built to the slew and fanout limits.
    # The timing views cut them instead, since a timing model would turn the
    # bound into a setup arc of over 80 ns at the pins.
    if {[info exists test_pins_untimed]} {
        set_false_path -from [get_ports {test_mode scan_en}]
    } else {
        set_max_delay 80.0 -from [get_ports {test_mode scan_en}]
        set_false_path -hold -from [get_ports {test_mode scan_en}]
    }
}

# Resets
# Each reset is asserted asynchronously and released through a synchronizer in
# every domain that it reaches, or directly by the tester in test_mode. Bound
# each route to one core period, and time no removal.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n prst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n prst_n trst_n}]

# Control port crossings
# Each signal between the clocks passes a two-flop synchronizer, or is held
# stable until the synchronized toggle beside it has crossed. Bound each path
# to one core period, since the synchronized toggle takes no less, and time no hold
# between clocks of no fixed phase. The bounds end on the receiving flops' D
# pins, so the scan hops between the domains stay timed as they are.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_ctl_frontend.req_toggle*] -to [get_pins u_ctl_core.u_req_sync.meta*/D]
set_false_path -hold -from [get_cells u_ctl_frontend.req_toggle*] -to [get_pins u_ctl_core.u_req_sync.meta*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_ctl_frontend.hold_*] -to [get_pins u_ctl_core.access_*/D]
set_false_path -hold -from [get_cells u_ctl_frontend.hold_*] -to [get_pins u_ctl_core.access_*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_ctl_core.done_toggle*] -to [get_pins u_ctl_frontend.u_done_sync.meta*/D]
set_false_path -hold -from [get_cells u_ctl_core.done_toggle*] -to [get_pins u_ctl_frontend.u_done_sync.meta*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_ctl_core.reply_rdata* u_ctl_core.reply_err*}] -to [get_pins {u_ctl_frontend.ctl_rdata*/D u_ctl_frontend.ctl_err*/D}]
set_false_path -hold -from [get_cells {u_ctl_core.reply_rdata* u_ctl_core.reply_err*}] -to [get_pins {u_ctl_frontend.ctl_rdata*/D u_ctl_frontend.ctl_err*/D}]

# Scan hops between clk and pclk
# Scan data moves only in shift mode, where the tester drives clk and pclk as
# one clock at the shift period, and a lockup latch at each change of domain
# holds the data for half a cycle. Shift mode times these hops as they are. In
# every other mode scan_en is held at 0 or left to the flow, no scan data pin
# is selected in operation, and a hop between the two clocks has no phase to
# be timed against. Bound each such hop as the crossings above are bounded:
# from clk into the scan data pins of pclk's flops, and from pclk into those
# of clk's flops and into the partitions' scan inputs. Hold stays timed in the
# flow, so that the hops get the hold repair that shift mode needs, and is cut
# in the modes that hold scan_en at 0. The pins exist once the flow has swapped
# in the scan flops, so the synthesized netlist matches none of them.
if {$constraint_mode ne "shift" && [llength [get_pins -quiet */SCD]]} {
    set pclk_scan_pins {}
    foreach pin [get_pins -of_objects [all_registers -clock pclk -cells]] {
        if {[get_property $pin lib_pin_name] eq "SCD"} { lappend pclk_scan_pins $pin }
    }
    set clk_scan_pins [get_pins -quiet u_if*/scan_in*]
    foreach pin [get_pins -of_objects [all_registers -clock clk -cells]] {
        if {[get_property $pin lib_pin_name] eq "SCD"} { lappend clk_scan_pins $pin }
    }
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $pclk_scan_pins
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to $clk_scan_pins
    if {$constraint_mode ne "flow"} {
        set_false_path -hold -from [get_clocks clk] -to $pclk_scan_pins
        set_false_path -hold -from [get_clocks pclk] -to $clk_scan_pins
    }
}

# TAP crossings
# The BIST start toggle and the finished flag pass two-flop synchronizers. The
# mask is held from the toggle on, and the controller reads it only at the
# synchronized start. The controller loads the status bits at the edge that
# raises the finished flag, and the TAP captures them only while its two-flop
# copy of the flag is high, at least one tck period after the flag was
# caught, so a bound of one core period leaves them settled. Bound and cut
# them as at the control port. The TAP stays out of the scan chains, so no
# scan hop starts or ends in tck and the bounds may end on the whole far
# clock.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_tap.start_toggle* u_tap.mask*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_tap.start_toggle* u_tap.mask*}] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_bist.finished* u_bist.status*}] -to [get_clocks tck]
set_false_path -hold -from [get_cells {u_bist.finished* u_bist.status*}] -to [get_clocks tck]
