# Database of the test design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(CELL_LIB)
read_verilog $::env(NETLIST)
link_design port_register
write_db $::env(CHECKPOINT)
