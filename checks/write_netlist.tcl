# Verilog netlist of a placed or routed database, for the gate-level checks
read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)
