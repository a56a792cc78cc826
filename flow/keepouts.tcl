# KEEP-OUTS
# A 10 um halo round every macro stays free of cells: the rows are cut there, and a blockage keeps the global
# placer out too.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set block [ord::get_db_block]

# The macro placer leaves soft blockages of its own round the fixed macros, and one over the tag channel between
# T0 and T1. The halos below take their place, and the tag channel must stay open for the tag read registers.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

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

# READ REGISTERS
# Every macro output is registered at once, and the read takes up to 6.7 ns of the cycle, so each read register is
# placed by its pin before global placement and fixed there. The outputs stand about 12 um apart along the pin
# edge and a register is 17 um wide, so the registers take two rows just outside the halo, even bits nearer.
source [file join [file dirname [info script]] plan.tcl]
set macro [slc_macro_roles $block]
set site [slc_site]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo_dbu [expr {round($halo * $dbu)}]
# A register takes its row's orientation, so that its rails meet the row's; rows alternate from the core's edge.
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
dict for {role inst} $macro {
  set box [$inst getBBox]
  set facing_north [expr {[$inst getOrient] eq "MX"}]
  if {$facing_north} {
    set first_row [expr {int(ceil(double([$box yMax] + $halo_dbu) / $row_height)) * $row_height}]
  } else {
    set first_row [expr {int(floor(double([$box yMin] - $halo_dbu) / $row_height)) * $row_height - $row_height}]
  }
  set first_rows($role) $first_row
  set placed 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_DOUT\[(\d+)\]$} $pin -> bit] || [$iterm getNet] eq "NULL"} continue
    set registers [lmap load [[$iterm getNet] getITerms] {
      expr {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" ? [$load getInst] : [continue]}
    }]
    if {![llength $registers]} continue
    if {[llength $registers] != 1} {
      utl::error FLW 960 "read registers: $role/$pin feeds [llength $registers] register inputs, not one"
    }
    set register [lindex $registers 0]
    set width [[$register getMaster] getWidth]
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 - $width / 2}]
    set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    set x [expr {($x / $site_width) * $site_width}]
    set step [expr {$bit % 2 ? $row_height : 0}]
    set y [expr {$facing_north ? $first_row + $step : $first_row - $step}]
    if {![dict exists $row_orients $y]} {
      utl::error FLW 963 "read registers: no row at [expr {double($y) / $dbu}] um for $role/$pin"
    }
    set orient [dict get $row_orients $y]
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr placed
  }
  if {!$placed} {
    utl::error FLW 961 "read registers: none found at the outputs of $role ([$inst getName])"
  }
  utl::info FLW 962 "read registers: $placed of $role fixed by its pins"
}

# CHANNEL AB AT THE SPINE
# The buses between the west banks, the spine and the R pins cross channel AB at the spine's west side, where the
# channel's own logic would otherwise pack and take the horizontal tracks. A soft blockage between the read
# register rows keeps the global placer out of that stretch, and the legalizer puts only a few cells there.
set d0 [[dict get $macro D0] getBBox]
set d2 [[dict get $macro D2] getBBox]
set mouth [list \
  [expr {[$d0 xMax] / double($dbu) - 120.0}] [expr {double($first_rows(D0)) / $dbu + 2 * $row_height / double($dbu)}] \
  [expr {[$d0 xMax] / double($dbu) + 40.0}] [expr {double($first_rows(D2)) / $dbu - $row_height / double($dbu)}]]
create_blockage -region $mouth -soft
