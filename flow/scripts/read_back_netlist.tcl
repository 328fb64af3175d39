# Read back the netlists of a level in a timer

set top $::env(READBACK_TOP)
set supplies [expr {[info exists ::env(READBACK_SUPPLIES)] && $::env(READBACK_SUPPLIES)}]
foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}

# The cells' timing views have no supply pins, so the timer sets every
# supply connection aside with a warning. Hide those, and count the
# connections in the text instead.
if {$supplies} {
    suppress_msg 201
}
foreach netlist $::env(READBACK_NETLISTS) {
    puts "read_back_netlist: reading $netlist"
    read_verilog $netlist
}
if {![link_design $top]} {
    puts "read_back_netlist: FAILED, $top does not link"
    exit 1
}
set failures 0

# Count the leaf cells, and every one without a timing view
set leaves 0
set unknown 0
set hierarchical 0
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
        incr hierarchical
        continue
    }
    incr leaves
    if {[get_property $inst liberty_cell] eq ""} {
        if {$unknown < 5} {
            puts "read_back_netlist: [get_full_name $inst] ([get_property $inst ref_name]) has no timing view"
        }
        incr unknown
    }
}
puts "read_back_netlist: $top linked, [llength [get_ports *]] ports, $hierarchical partition instances, $leaves leaf cells, $unknown without a timing view"
if {$unknown > 0 || $leaves == 0} {
    incr failures
}

# Every instance of a netlist with supplies joins both rails
if {$supplies} {
    foreach netlist $::env(READBACK_NETLISTS) {
        set handle [open $netlist]
        set text [read $handle]
        close $handle
        set instances 0
        set unpowered 0
        foreach statement [split $text ";"] {
            set statement [string trim $statement]
            if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s*\(} $statement -> cell name]} continue
            if {$cell in {module input output inout wire assign}} continue
            incr instances
            if {![regexp {\(\s*VDD\s*\)} $statement] || ![regexp {\(\s*VSS\s*\)} $statement]} {
                if {$unpowered < 5} {
                    puts "read_back_netlist: $name ($cell) in [file tail $netlist] is not joined to both VDD and VSS"
                }
                incr unpowered
            }
        }
        puts "read_back_netlist: [file tail $netlist], $instances instances, $unpowered not joined to both supplies"
        if {$instances == 0 || $unpowered > 0} {
            incr failures
        }
    }
}

# Annotate the parasitics, the partitions' by their instance path
if {[info exists ::env(READBACK_SPEF)] && $::env(READBACK_SPEF) ne ""} {
    read_spef $::env(READBACK_SPEF)
    foreach {instance spef} $::env(READBACK_BLOCK_SPEFS) {
        read_spef -path $instance $spef
    }
    sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\s*(.*?)\s*Found \d+ partially} $report -> unannotated listed]} {
        puts "read_back_netlist: no annotation summary in: $report"
        incr failures
        set listed {}
    }

    # A driver whose net has no load has no parasitics to annotate
    set loaded 0
    set idle {}
    foreach pin $listed {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"]
        if {[llength $loads] > 0} {
            puts "read_back_netlist: $pin drives [llength $loads] pins without parasitics"
            incr loaded
        } else {
            lappend idle $pin
        }
    }
    puts "read_back_netlist: [file tail $::env(READBACK_SPEF)] and [expr {[llength $::env(READBACK_BLOCK_SPEFS)] / 2}] partition parasitics read, [llength $listed] drivers unannotated, $loaded of them with loads"
    if {[llength $idle]} {
        set spares [llength [lsearch -all $idle *spare_*]]
        set others [lsearch -all -inline -not $idle *spare_*]
        puts "read_back_netlist: drivers without loads: $spares spare outputs[expr {[llength $others] ? ", [join $others { }]" : ""}]"
    }
    if {$loaded > 0} {
        incr failures
    }
}

if {$failures > 0} {
    puts "read_back_netlist: FAILED with $failures faults"
    exit 1
}
puts "read_back_netlist: PASS"
