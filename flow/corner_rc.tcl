# LAYER RC BY CORNER
# Sign-off extracts the slow corner at maximum RC and the fast one at minimum, 1.12 and 0.88 times the updated kit's
# capacitance with resistance unchanged. The kit's RC settings are read as they are, then given again for each of
# those corners with the capacitance scaled, so that every estimate of the flow sees the wires that sign-off sees.
source $::env(SLC_SET_RC)

set rc_scales {slow 1.12 fast 0.88}
set rc_file [open $::env(SLC_SET_RC)]
set rc_lines [split [read $rc_file] \n]
close $rc_file

foreach {corner scale} $rc_scales {
  if {$corner ni [lmap defined [sta::corners] {$defined name}]} {
    utl::error FLW 970 "corner $corner is not defined, so its RC can't be set"
  }
  foreach line $rc_lines {
    set words [regexp -all -inline {\S+} $line]
    set command [lindex $words 0]
    if {$command ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set arguments [lrange $words 1 end]
    set capacitance [lsearch -exact $arguments -capacitance]
    if {$capacitance >= 0} {
      set value [lindex $arguments $capacitance+1]
      lset arguments $capacitance+1 [expr {$value * $scale}]
    }
    $command -corner $corner {*}$arguments
  }
}
utl::info FLW 971 "layer RC set for corners slow (capacitance x1.12) and fast (x0.88) from $::env(SLC_SET_RC)"
