# Scan flop swap

# Swap every flop of the scan clocks for the scan flop under the same name,
# so that the equivalence check still pairs registers. OpenROAD's
# scan_replace crashes on IHP once the grid exists, so this runs right after
# the floorplan, before the grid.
set scan_cell   [expr {[info exists ::env(SCAN_CELL)] ? $::env(SCAN_CELL) : "sg13g2_sdfrbpq_1"}]
set scan_port   [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set scan_clocks [expr {[info exists ::env(SCAN_CLOCKS)] ? $::env(SCAN_CLOCKS) : "clk"}]

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
if {$scan_master eq "NULL"} {
    error "scan_replace: no master $scan_cell"
}
set enable_term [$block findBTerm $scan_port]
if {$enable_term eq "NULL"} {
    error "scan_replace: no port $scan_port"
}
set enable_net [$enable_term getNet]

# Find the flops of the scan clocks
set flops {}
foreach clock $scan_clocks {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "BLOCK" || [string match sg13g2_*gcp_* $master] ||
            [string match spare_* [$inst getName]]} {
            continue
        }
        if {[string match sg13g2_dfrbpq_* $master]} {
            lappend flops [$inst getName]
        } elseif {![string match sg13g2_sdf* $master]} {
            error "scan_replace: [$inst getName] is a $master, which has no scan form here"
        }
    }
}
set flops [lsort -unique $flops]

# Rebuild each flop as a scan flop. Until the chains are stitched, the scan
# data pin reads the flop's own output, so that shift mode holds it and no
# path between clocks enters through a scan pin.
foreach name $flops {
    set inst [$block findInst $name]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    if {[dict get $nets Q] ne "NULL"} {
        [$scan_inst findITerm SCD] connect [dict get $nets Q]
    } elseif {[dict get $nets D] ne "NULL"} {
        [$scan_inst findITerm SCD] connect [dict get $nets D]
    }
    [$scan_inst findITerm SCE] connect $enable_net
}
puts "scan_replace: [llength $flops] flops of [join $scan_clocks { }] are now $scan_cell"
