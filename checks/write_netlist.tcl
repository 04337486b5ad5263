# Verilog netlist of a database, for the checks that read netlists
read_db $::env(ODB)
write_verilog $::env(NETLIST)
