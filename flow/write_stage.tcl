# STAGE EXPORT
# The placed database goes out as DEF for sign-off and the pictures, and as Verilog for the equivalence check.
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
