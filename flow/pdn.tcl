# SUPPLY NETS
# The SRAMs' VDDARRAY! joins VDD, as the array and periphery share the core supply here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps north-south, VDD centred at x = 25.2 + 100.8 k um and VSS at
# 75.6 + 100.8 k um. The straps are 14 um wide for the layer's minimum density and are the block's supply pins. They
# run to the die's edge, or with a placement margin (SLC_MARGIN_ROWS) end at the core's edge, where the margin keeps
# them from the outline. The rails join them through via stacks of at most four cuts across, about 2 um. The cell
# area takes no Metal5 straps: they would run beside the rails and add nothing.
# The offset counts from the core's west edge, so a margin moves it back to keep the straps where they are in the
# die.
set margin_rows [expr {[info exists ::env(SLC_MARGIN_ROWS)] ? $::env(SLC_MARGIN_ROWS) : 0}]
set margin_sites [expr {[info exists ::env(SLC_MARGIN_SITES)] ? $::env(SLC_MARGIN_SITES) : 0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set strap_offset [expr {25.2 - $margin_sites * $site_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 14.0 -pitch 100.8 -offset $strap_offset -spacing 36.4 \
  -starts_with POWER {*}[expr {$margin_rows ? {} : {-extend_to_boundary}}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# MACRO GRIDS
# Each SRAM has its supply pins upright on Metal4. VDD! runs mostly in the 38.8 um band along the pin edge and
# VDDARRAY! above 45.5 um, while VSS! runs the whole height. Metal5 straps 4 um wide cross them: VDD, VSS and VDD
# in the band, then VSS and VDD in turn every 20.16 um. A 512-word macro takes ten straps and a 256-word one six,
# which leaves about three quarters of the Metal5 tracks over each free for signals.
set strap_width 4.0
set band {6.4 19.4 32.4}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set grid "sram_$index"
  incr index
  define_pdn_grid -name $grid -macro -instances [list "^[string map {. \\. [ \\[ ] \\]} [$inst getName]]\$"] \
    -grid_over_boundary -halo 0
  set straps {}
  foreach depth $band net {VDD VSS VDD} {
    lappend straps $depth $net
  }
  set net VSS
  for {set depth 50.0} {$depth < $height - 10.0} {set depth [expr {$depth + 20.16}]} {
    lappend straps $depth $net
    set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
  }
  foreach {depth net} $straps {
    set centre [expr {[$inst getOrient] eq "MX" ? $height - $depth : $depth}]
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $height -nets $net -number_of_straps 1 \
      -offset $centre
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
