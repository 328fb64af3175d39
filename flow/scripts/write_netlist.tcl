# Netlist for the equivalence check

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

# Take off the ports that the reference lacks (the scan outputs)
foreach pattern $::env(REMOVE_PORTS) {
    foreach term [$block getBTerms] {
        if {[string match $pattern [$term getName]]} {
            odb::dbBTerm_destroy $term
        }
    }
}

# Bypass the latches that only pass scan data: their loads take the net of
# their D input, and the latches and the ties of their resets go
set latches {}
if {[info exists ::env(BYPASS_LATCHES)]} {
    foreach inst [$block getInsts] {
        foreach pattern $::env(BYPASS_LATCHES) {
            if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
                lappend latches $inst
                break
            }
        }
    }
}
foreach inst $latches {
    set data [[$inst findITerm D] getNet]
    set out  [[$inst findITerm Q] getNet]
    set reset_net [[$inst findITerm RESET_B] getNet]
    foreach term [$out getITerms] {
        if {[$term getInst] eq $inst} continue
        [$term getInst] setDoNotTouch 0
        $term disconnect
        $term connect $data
    }
    odb::dbInst_destroy $inst
    if {$reset_net ne "NULL" && [llength [$reset_net getITerms]] == 1} {
        set tie [[lindex [$reset_net getITerms] 0] getInst]
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
    }
}
puts "write_netlist: [llength $latches] latches bypassed"
write_verilog $::env(STAGE_NETLIST)
