# Stage database as DEF and netlist

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_NETLIST)] && $::env(STAGE_NETLIST) ne ""} {
    write_verilog $::env(STAGE_NETLIST)
}
