# ROUTED DESIGN
read_db $::env(HANDOFF_ODB)

# EXTRACTION RULES
# The kit's rules hold one corner. Sign-off scales both capacitances by 1.12 for max RC at slow and by 0.88 for min
# RC at fast, and so does this copy. Each table row is distance, coupling, ground capacitance and resistance, and
# the resistance tables stay as they are.
set corner $::env(HANDOFF_CORNER)
set scales {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $scales $corner]} {
  utl::error FLW 996 "hand-off parasitics: no corner $corner, only [dict keys $scales]"
}
set capacitance [dict get $scales $corner]
set rules [file join $::env(HANDOFF_WORK) rules_$corner.rules]
set source [open $::env(HANDOFF_RULES)]
set target [open $rules w]
set scaled 0
set rows 0
while {[gets $source line] >= 0} {
  if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
    set scaled [expr {$table ne "RESOVER"}]
  } elseif {$scaled && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line distance coupling ground resistance
    set line [list $distance [expr {$coupling * $capacitance}] [expr {$ground * $capacitance}] $resistance]
    incr rows
  }
  puts $target $line
}
close $source
close $target
if {!$rows} {
  utl::error FLW 997 "hand-off parasitics: no capacitance table in $::env(HANDOFF_RULES)"
}
utl::info FLW 998 "hand-off parasitics: $rows rows of $::env(HANDOFF_RULES) scaled by $capacitance"

# PARASITICS
extract_parasitics -ext_model_file $rules
write_spef $::env(HANDOFF_SPEF)
