source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [slc_macro_roles $block]
set size {}
dict for {role inst} $macro {
  set master [$inst getMaster]
  dict set size $role [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# PLAN OF REVISION D
# Every macro pin is on the south edge in R0, so R0 faces south and MX faces north. Two data banks in one row leave
# a single gap of 109.12 um, so only row A on the south edge holds two of them, with the south pins between them.
# Row B holds D2 at the west end and C0 and C1 at the east end, all facing channel AB, with about 390 um open
# between them for everything that crosses row B. D3 stands alone on the north-west arm's north edge, facing its
# own channel, with T0 and T1 below it across the tag channel, flush west, so that a column stays open on their east
# side. L stands in the hub on the middle of D2, pins north, because at D2's east end it narrowed the way from the
# hub to row B's gap to 121 um (rev-d-1). The channel widths are the plan's (doc/plan.rst, section Revision D).
set halo 10.0
set channel_ab 200.0
set channel_d3 120.0
set tag_channel 100.0
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
lassign [dict get $size D0] data_width data_height
lassign [dict get $size C0] check_width check_height
lassign [dict get $size T0] tag_width tag_height
lassign [dict get $size L] map_width map_height

set site [slc_site]
set step_x [expr {double([$site getWidth]) / $dbu}]
set step_y [expr {double([$site getHeight]) / $dbu}]
proc snap {value origin step} { expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step} }

set east [expr {$x1 - $data_width}]
set row_b [snap [expr {$y0 + $data_height + $channel_ab}] $y0 $step_y]
set above_b [snap [expr {$row_b + $data_height + $halo}] $y0 $step_y]
set d3_y [snap [expr {$y1 - $data_height}] $y0 $step_y]
set t0_y [snap [expr {$d3_y - $channel_d3 - $tag_height}] $y0 $step_y]
set t1_y [snap [expr {$t0_y - $tag_channel - $tag_height}] $y0 $step_y]
set c1_x [expr {$x1 - $check_width}]
set c0_x [expr {$c1_x - $halo - $check_width}]
set plan [list \
  D0 [list $x0 $y0 MX] \
  D1 [list $east $y0 MX] \
  D2 [list $x0 $row_b R0] \
  C0 [list $c0_x $row_b R0] \
  C1 [list $c1_x $row_b R0] \
  L [list [expr {$x0 + ($data_width - $map_width) / 2}] $above_b MX] \
  D3 [list $x0 $d3_y R0] \
  T0 [list $x0 $t0_y R0] \
  T1 [list $x0 $t1_y MX]]

# PLACEMENT
# Corners go onto the sites across and the rows up, inward from the core's edge, so that the pins meet the Metal2
# tracks and the rows are cut cleanly.
dict for {role place} $plan {
  lassign $place x y orientation
  lassign [dict get $size $role] width height
  set x [snap $x $x0 $step_x]
  set y [snap $y $y0 $step_y]
  if {$x + $width > $x1 + 1e-6} { set x [expr {$x - $step_x}] }
  place_macro -macro_name [[dict get $macro $role] getName] -location [list $x $y] -orientation $orientation -exact
  utl::info FLW 922 [format "macro %s %s at %.2f %.2f %s" $role [[dict get $macro $role] getName] $x $y $orientation]
}
