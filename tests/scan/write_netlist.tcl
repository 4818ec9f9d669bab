# Verilog netlist of a placed or routed database
read_db $::env(TOU_ODB)
write_verilog $::env(TOU_NETLIST)
