# KEEP-OUTS
# A 10 um halo round every macro stays free of cells: the rows are cut there, and a blockage keeps the global
# placer out too.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [list \
    [expr {max([$box xMin], [$core xMin]) / double($dbu) - $halo}] \
    [expr {max([$box yMin], [$core yMin]) / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] \
    [expr {[$box yMax] / double($dbu) + $halo}]]
  set region [list \
    [expr {max([lindex $region 0], [$core xMin] / double($dbu))}] \
    [expr {max([lindex $region 1], [$core yMin] / double($dbu))}] \
    [expr {min([lindex $region 2], [$core xMax] / double($dbu))}] \
    [expr {min([lindex $region 3], [$core yMax] / double($dbu))}]]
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
