# Port timing of a level: flat netlists or its timing model

set side   $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set top    $::env(COMPARE_TOP)
set out    $::env(COMPARE_DIR)
file mkdir $out
puts "compare_views: $top, $side, $corner corner"

foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}

# Read the flat side: the level's netlist with each partition's under its
# instances, the parasitics of every level, and the constraints that the
# views were written from
if {$side eq "flat"} {
    foreach netlist $::env(COMPARE_NETLISTS) {
        read_verilog $netlist
    }
    link_design $top
    source [file join [file dirname [info script]] spef_corner.tcl]
    set scales [expr {[info exists ::env(COMPARE_CAP_SCALES)] ? $::env(COMPARE_CAP_SCALES) : ""}]
    set scale [corner_scale $scales $corner]
    read_spef [corner_spef $::env(COMPARE_SPEF) $scale $out/spef/${top}_$corner.spef]
    foreach {instance spef} $::env(COMPARE_BLOCK_SPEFS) {
        read_spef -path $instance [corner_spef $spef $scale $out/spef/${instance}_$corner.spef]
    }
    set ::timing_views 1
    set ::clock_tree_built 1
    read_sdc $::env(COMPARE_SDC)
    set_clock_latency -source 0 [all_clocks]
}

# Read the model side: the model cell alone in a wrapper of the same ports,
# clocked and loaded as the flat side was
if {$side eq "model"} {
    set handle [open $out/flat_$corner.ports]
    set flat_lines [split [string trim [read $handle]] "\n"]
    close $handle

    set declarations {}
    foreach line $flat_lines {
        if {[lindex $line 0] eq "declare"} {
            lappend declarations [lrange $line 1 end]
        }
    }
    set wrapper $out/model_$corner.v
    set handle [open $wrapper w]
    puts $handle "module ${top}_model ([join [lmap declaration $declarations {lindex $declaration 1}] {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction name range
        puts $handle "  $direction $range $name;"
    }
    puts $handle "  $top u_model ([join [lmap declaration $declarations {format .%s(%s) [lindex $declaration 1] [lindex $declaration 1]}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${top}_model

    # Take the clocks, loads and on-chip variation of the flat side's
    # constraints. The model's output arcs are nominal and take the derates
    # where it is used, as its checks already hold them.
    set handle [open $out/flat_$corner.sdc]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(create_clock|set_load|set_timing_derate) } $line]} {
            eval $line
        }
    }
    close $handle
    set_propagated_clock [all_clocks]
}

# Find the clock of each timed port on the flat side, and give the port a
# zero delay against that clock on the model side
if {$side eq "flat"} {
    foreach direction {input output} {
        foreach port [get_ports -filter "direction == $direction"] {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay max]
            } else {
                set ends [find_timing_paths -to $port -path_delay max]
            }
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                if {$direction eq "input"} {
                    set clock [$end source_clk]
                } else {
                    set clock [$end target_clk]
                }
                if {$clock ne "NULL" && $clock ne ""} {
                    set port_clocks([get_full_name $port]) [get_name $clock]
                    break
                }
            }
        }
    }
} else {
    foreach line $flat_lines {
        if {[lindex $line 0] eq "port"} {
            set port_clocks([lindex $line 1]) [lindex $line 2]
        }
    }
    foreach name [array names port_clocks] {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $port_clocks($name) $port
        } else {
            set_output_delay 0 -clock $port_clocks($name) $port
        }
    }
}

# Measure each port against the clock edge at the clock port. An input's
# setup and hold count from the port to the capturing register, less the
# capture clock's latency; an output's delay counts from the launching edge.
proc to_ns {seconds} {
    return [expr {$seconds * 1e9}]
}

proc port_arrival {end port} {
    foreach point [$end points] {
        if {[get_full_name [$point pin]] eq $port} {
            return [$point arrival]
        }
    }
    error "compare_views: no point at $port"
}

proc input_checks {port} {
    set values {}
    foreach check {max min} {
        set worst ""
        foreach end [find_timing_paths -from [get_ports $port] -path_delay $check] {
            if {[$end is_unconstrained]} continue
            set path [expr {[$end data_arrival_time] - [port_arrival $end $port]}]
            set latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
            if {$check eq "max"} {
                set value [to_ns [expr {$path + [$end margin] - $latency}]]
            } else {
                set value [to_ns [expr {$latency + [$end margin] - $path}]]
            }
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
        lappend values $worst
    }
    return $values
}

proc launch_edge {point} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$point tag] -> clock mark]} {
        error "compare_views: no launching clock in [$point tag]"
    }
    return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc output_delays {port} {
    set values {}
    foreach check {max min} {
        set worst ""
        foreach end [find_timing_paths -to [get_ports $port] -path_delay $check] {
            if {[$end is_unconstrained]} continue
            set value [to_ns [expr {[$end data_arrival_time] - [launch_edge [lindex [$end points] 0]]}]]
            if {$worst eq "" || ($check eq "max" ? $value > $worst : $value < $worst)} {
                set worst $value
            }
        }
        lappend values $worst
    }
    return $values
}

# Write the flat side's constraints and port declarations for the model
# side, then each port's figures
set handle [open $out/${side}_$corner.ports w]
if {$side eq "flat"} {
    write_sdc -digits 6 $out/flat_$corner.sdc
    foreach port [get_ports] {
        set name [get_full_name $port]
        if {[get_property $port direction] ni {input output}} continue
        set bus [regsub {\[[0-9]+\]$} $name {}]
        set range ""
        set members [get_ports -quiet "$bus\\\[*\\\]"]
        if {[llength $members] > 0} {
            set indices [lmap member $members {regsub {^.*\[([0-9]+)\]$} [get_full_name $member] {\1}}]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
        }
        set declared($bus) [list declare [get_property $port direction] $bus $range]
    }
    foreach bus [lsort [array names declared]] {
        puts $handle $declared($bus)
    }
}
set measured 0
foreach name [lsort -dictionary [array names port_clocks]] {
    set direction [get_property [get_ports $name] direction]
    if {$direction eq "input"} {
        lassign [input_checks $name] first second
    } else {
        lassign [output_delays $name] first second
    }
    puts $handle [list port $name $port_clocks($name) $direction $first $second]
    incr measured
}
close $handle
puts "compare_views: $measured ports timed, $out/${side}_$corner.ports"

# Compare the model with the flat netlists, port group by port group. The
# model's pessimism is model less flat for setup, hold and the largest delay
# to an output, and flat less model for the smallest.
if {$side eq "model"} {
    set optimism_limit $::env(COMPARE_OPTIMISM)
    set pessimism_limit $::env(COMPARE_PESSIMISM)
    foreach line $flat_lines {
        if {[lindex $line 0] eq "port"} {
            set flat([lindex $line 1]) [lrange $line 4 5]
        }
    }
    set handle [open $out/model_$corner.ports]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[lindex $line 0] eq "port"} {
            set model([lindex $line 1]) [lrange $line 4 5]
        }
    }
    close $handle

    # Take the worst of each group on each side, and the range of the
    # pessimism over its ports
    set failures 0
    set rows {}
    foreach name [lsort -dictionary [array names flat]] {
        set group [lindex [split $name _] 0]
        set direction [get_property [get_ports $name] direction]
        set checks [expr {$direction eq "input" ? {setup hold} : {clock_to_output_max clock_to_output_min}}]
        if {![info exists model($name)]} {
            puts "compare_views: $name is timed flat but not in the model"
            incr failures
            continue
        }
        foreach check $checks flat_value $flat($name) model_value $model($name) {
            if {$flat_value eq "" && $model_value eq ""} continue
            if {$flat_value eq "" || $model_value eq ""} {
                puts "compare_views: $name $check is timed on one side only"
                incr failures
                continue
            }
            set key [list $group $check]
            set sign [expr {$check eq "clock_to_output_min" ? -1 : 1}]
            foreach side_name {flat model} value [list $flat_value $model_value] {
                if {![info exists worst($side_name,$key)] || $sign * ($value - $worst($side_name,$key)) > 0} {
                    set worst($side_name,$key) $value
                }
            }
            set pessimism [expr {$sign * ($model_value - $flat_value)}]
            if {![info exists least($key)] || $pessimism < [lindex $least($key) 0]} {
                set least($key) [list $pessimism $name]
            }
            if {![info exists most($key)] || $pessimism > [lindex $most($key) 0]} {
                set most($key) [list $pessimism $name]
            }
            incr count($key)
            if {$key ni $rows} {
                lappend rows $key
            }
        }
    }

    # Write the table, inputs first in each group
    set order {setup hold clock_to_output_max clock_to_output_min}
    set rows [lsort -command [list apply {{order a b} {
        set by_group [string compare [lindex $a 0] [lindex $b 0]]
        if {$by_group != 0} {
            return $by_group
        }
        return [expr {[lsearch $order [lindex $a 1]] - [lsearch $order [lindex $b 1]]}]
    }} $order] $rows]
    set lines {}
    lappend lines [format "# %s timing model against flat timing of the routed netlists, %s corner, in ns." $top $corner]
    lappend lines "# Pessimism is the model's excess over flat timing: the group's worst, and its least and most over the ports."
    lappend lines [format "%-6s %-20s %6s %8s %8s %10s  %-24s %s" group check ports model flat pessimism least most]
    foreach key $rows {
        lassign $key group check
        set sign [expr {$check eq "clock_to_output_min" ? -1 : 1}]
        set pessimism [expr {$sign * ($worst(model,$key) - $worst(flat,$key))}]
        lassign $least($key) least_value least_port
        lassign $most($key) most_value most_port
        lappend lines [format "%-6s %-20s %6d %8.3f %8.3f %10.3f  %-24s %s" $group $check $count($key) \
            $worst(model,$key) $worst(flat,$key) $pessimism \
            [format "%.3f %s" $least_value $least_port] [format "%.3f %s" $most_value $most_port]]
        if {$least_value < -$optimism_limit} {
            puts [format "compare_views: %s %s: the model is optimistic by %.3f ns at %s, over %.3f ns" \
                $group $check [expr {-$least_value}] $least_port $optimism_limit]
            incr failures
        }
        if {$most_value > $pessimism_limit} {
            puts [format "compare_views: %s %s: the model is pessimistic by %.3f ns at %s, over %.3f ns" \
                $group $check $most_value $most_port $pessimism_limit]
            incr failures
        }
    }
    set table [open $out/compare_$corner.txt w]
    puts $table [join $lines "\n"]
    close $table
    puts [join $lines "\n"]
    if {$failures > 0} {
        puts "compare_views: FAILED with $failures faults"
        exit 1
    }
    puts "compare_views: PASS, every port within $optimism_limit ns of optimism and $pessimism_limit ns of pessimism"
}
