# KEEP-OUTS
# A 10 um halo round every macro stays free of cells: the rows are cut there, and a blockage keeps the global
# placer out too.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] \
    x0 y0 x1 y1
  set region [list \
    [expr {max($x0 - $halo, [lindex $core_box 0])}] [expr {max($y0 - $halo, [lindex $core_box 1])}] \
    [expr {min($x1 + $halo, [lindex $core_box 2])}] [expr {min($y1 + $halo, [lindex $core_box 3])}]]
  create_blockage -region $region -inst [$inst getName]
}

# CHANNEL AB AT THE SPINE
# The buses between the west banks, the spine and the R pins cross channel AB at the spine's west side, where the
# channel's own logic would otherwise pack and take the horizontal tracks. A soft blockage keeps the global placer
# out of that stretch, and the legalizer puts only a few cells there.
source [file join [file dirname [info script]] plan.tcl]
set macro [slc_macro_roles $block]
set d0 [[dict get $macro D0] getBBox]
set d2 [[dict get $macro D2] getBBox]
set mouth [list \
  [expr {[$d0 xMax] / double($dbu) - 120.0}] [expr {[$d0 yMax] / double($dbu) + $halo}] \
  [expr {[$d0 xMax] / double($dbu) + 40.0}] [expr {[$d2 yMin] / double($dbu) - $halo}]]
create_blockage -region $mouth -soft
