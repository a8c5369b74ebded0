# Verilog netlist of a database, for the scan shift simulation
read_db $::env(DB)
write_verilog $::env(OUT)
