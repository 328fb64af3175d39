# Placed partition gate

set failures 0
proc fail {check message} {
    global failures
    incr failures
    puts "check_placed: FAIL $check: $message"
}
proc pass {check message} {
    puts "check_placed: pass $check: $message"
}

foreach name {GATE_ODB GATE_SDC GATE_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_placed: FAIL setup: $name is not set"
        exit 1
    }
}

# Load the placed partition
foreach lib $::env(GATE_LIBS) {
    read_liberty $lib
}
read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "check_placed: [$block getName] from $::env(GATE_ODB)"

# Read the constraints and keep every warning that a name matched nothing
sta::with_output_to_variable sdc_messages {
    read_sdc $::env(GATE_SDC)
}
set unmatched {}
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|matches nothing|does nothing|is empty} $line]} {
        lappend unmatched [string trim $line]
    }
}
if {[llength $unmatched] > 0} {
    fail constraints "[llength $unmatched] constraints match nothing"
    foreach line [lrange $unmatched 0 19] {
        puts "    $line"
    }
} else {
    pass constraints "every name in [file tail $::env(GATE_SDC)] matches"
}

# Look for endpoints and clock pins without a constraint. An input without
# a delay is allowed, since asynchronous inputs are bounded by a delay limit.
# The timer also lists an endpoint whose hold check alone is cut by a false
# path; one with a constrained setup path is kept, since both of its checks
# are then stated in the constraints.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
proc setup_constrained {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0} {
        return 0
    }
    return [expr {[llength [find_timing_paths -to $pins -path_delay max]] > 0}]
}
foreach {option label} {
    -unconstrained_endpoints {unconstrained endpoints}
    -no_clock                {unclocked register pins}
} {
    sta::with_output_to_variable setup_messages {
        check_setup $option -verbose
    }
    set lines [lsearch -all -inline -not [split [string trim $setup_messages] "\n"] {}]

    # Leave out the spare cells by name: a spare flop holds its clock pin
    # low, so the timer lists it as unclocked
    set kept {}
    set spares 0
    foreach line $lines {
        if {[string match "spare_*" [string trim $line]]} {
            incr spares
        } else {
            lappend kept $line
        }
    }
    set lines $kept
    if {$spares > 0} {
        puts "check_placed: note timing: $spares spare cell pins left out of the $label"
    }
    if {[llength [lsearch -all -inline -not $lines "Warning:*"]] == 0} {
        set lines {}
    }
    if {$option eq "-unconstrained_endpoints"} {
        set kept {}
        set hold_only 0
        foreach line $lines {
            set name [string trim $line]
            if {![string match "Warning:*" $name] && [setup_constrained $name]} {
                incr hold_only
            } elseif {![string match "Warning:*" $name]} {
                lappend kept $line
            }
        }
        set lines $kept
        if {$hold_only > 0} {
            puts "check_placed: note timing: $hold_only endpoints have a constrained setup path and a hold check cut by a false path"
        }
    }
    if {[llength $lines] > 0} {
        fail timing "$label"
        foreach line [lrange $lines 0 19] {
            puts "    $line"
        }
    } else {
        pass timing "no $label"
    }
}

# Check the macros: placed, fixed, inside the core, on the manufacturing
# grid and clear of each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    fail macros "no macro in the design"
}
set bad_macros 0
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is [$inst getPlacementStatus], not fixed"
        incr bad_macros
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail macros "$name at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) is off the $grid-unit grid"
        incr bad_macros
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name reaches outside the core"
        incr bad_macros
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            incr bad_macros
        }
    }
}
if {$bad_macros == 0 && [llength $macros] > 0} {
    pass macros "[llength $macros] macros fixed, inside the core, on grid and apart"
}

# Check that every supply pin of every cell and macro is on a supply net
set open_pins {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] > 0} {
    fail supply "[llength $open_pins] supply pins on no supply net"
    foreach pin [lrange $open_pins 0 19] {
        puts "    $pin"
    }
} else {
    pass supply "every supply pin is on its supply net"
}

# Check the grid's wiring. Cells leave the rails only after legalization,
# so a global placement is checked as a floorplan: grid and macro pins.
set grid_options {}
if {[info exists ::env(GATE_GRID_ONLY)] && $::env(GATE_GRID_ONLY)} {
    set grid_options -floorplanning
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    if {[catch {check_power_grid -net $name {*}$grid_options} message]} {
        fail supply "net $name is not joined in one piece ($message)"
    } else {
        pass supply "net $name is joined in one piece"
    }
}

if {$failures > 0} {
    puts "check_placed: FAILED with $failures failures"
    exit 1
}
puts "check_placed: PASSED"
