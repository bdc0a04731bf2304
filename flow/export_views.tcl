# the layout database is not portable, so sign-off and equivalence take a DEF and a netlist
read_db $env(IN_DB)
write_def $env(OUT_DEF)
write_verilog $env(OUT_NETLIST)
