# Netlist for the equivalence check

read_db $::env(STAGE_ODB)

# Take off the ports that the reference lacks (the scan outputs)
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
    foreach term [$block getBTerms] {
        if {[string match $pattern [$term getName]]} {
            odb::dbBTerm_destroy $term
        }
    }
}
write_verilog $::env(STAGE_NETLIST)
