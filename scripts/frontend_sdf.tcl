# Cell delays of the front end's netlist at the slow corner, without wires.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
write_sdf -divider . -digits 3 $::env(RESULT)
