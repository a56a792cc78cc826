# KEEP-OUTS OF REVISION D
# Release 1.0's halos, read registers and soft blockage at the east end of channel AB, by the same script. That
# blockage now lies where the south pins, channel AB and row B's gap meet.
source [file join [file dirname [info script]] keepouts.tcl]

# SOUTH PIN SPAN
# The 186 south pins leave northwards between D0 and D1, so the rows between their halos take no cells and leave
# the tracks to those wires (rev-d-1).
set d1 [[dict get $macro D1] getBBox]
set span [list [expr {[$d0 xMax] / double($dbu) + $halo}] [expr {[$d0 yMin] / double($dbu)}] \
  [expr {[$d1 xMin] / double($dbu) - $halo}] [expr {[$d0 yMax] / double($dbu)}]]
create_blockage -region $span
utl::info FLW 964 [format "keep-outs: no cells between D0 and D1, %.2f to %.2f um" [lindex $span 0] [lindex $span 2]]
