# STAGE EXPORT
# A stage's database goes out as DEF for sign-off, the checks and the pictures, and the placed one also as Verilog
# for the equivalence check.
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_NETLIST)]} {
  write_verilog $::env(STAGE_NETLIST)
}
