source $::env(SETTINGS)

# DATABASE AS SIGNED OFF
# The DEF and netlist written again from the database, to be compared with the signed-off
# ones.
read_db $::env(SOURCE)
write_def $::env(DEF)
write_verilog $::env(PLAIN_NETLIST)

# ABSTRACT AND NETLIST WITH SUPPLIES
# Fill cells hold no devices, so the netlist for chip-level LVS leaves them out.
if {[info exists ::env(LEF)]} {
    write_abstract_lef $::env(LEF)
}
write_verilog -include_pwr_gnd -remove_cells $::fill_cells $::env(NETLIST)
