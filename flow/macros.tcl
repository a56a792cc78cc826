source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [slc_macro_roles $block]
set size {}
dict for {role inst} $macro {
  set master [$inst getMaster]
  dict set size $role [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# PLAN
# Every macro pin is on the south edge in R0, so R0 faces south and MX faces north. Rows A and B hold the data
# banks with channel AB between them, and the spine is the gap between the west and east banks.
set halo 10.0
set channel_ab 200.0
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

set east [expr {$x1 - $data_width}]
set row_b [expr {$y0 + $data_height + $channel_ab}]
set above_b [expr {$row_b + $data_height + $halo}]
set plan [list \
  D0 [list $x0 $y0 MX] \
  D1 [list $east $y0 MX] \
  D2 [list $x0 $row_b R0] \
  D3 [list $east $row_b R0] \
  C0 [list $east $above_b MX] \
  C1 [list [expr {$east + $check_width + $halo}] $above_b MX] \
  L [list [expr {$x0 + $data_width - $map_width}] $above_b MX] \
  T0 [list $x0 [expr {$y1 - $tag_height}] R0] \
  T1 [list $x0 [expr {$y1 - 2 * $tag_height - $tag_channel}] MX]]

# PLACEMENT
# Corners go onto the sites across and the rows up, inward from the core's edge, so that the pins meet the Metal2
# tracks and the rows are cut cleanly.
set site [slc_site]
set step_x [expr {double([$site getWidth]) / $dbu}]
set step_y [expr {double([$site getHeight]) / $dbu}]
dict for {role place} $plan {
  lassign $place x y orientation
  lassign [dict get $size $role] width height
  set x [expr {$x0 + floor(($x - $x0) / $step_x + 1e-6) * $step_x}]
  set y [expr {$y0 + floor(($y - $y0) / $step_y + 1e-6) * $step_y}]
  if {$x + $width > $x1 + 1e-6} { set x [expr {$x - $step_x}] }
  place_macro -macro_name [[dict get $macro $role] getName] -location [list $x $y] -orientation $orientation -exact
  utl::info FLW 922 [format "macro %s %s at %.2f %.2f %s" $role [[dict get $macro $role] getName] $x $y $orientation]
}
