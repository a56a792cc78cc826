# PIN PLAN OF REVISION D
# Revision B's edges and its order along each edge. AXI takes the west edge: AR, AW and W above row B, and R and B at
# the west end of channel AB. The memory interface, clk, rst_n, the test inputs and the eight clk chains sit on the
# south edge in the 108.8 um between D0 and D1, which is the only stretch of that edge that no macro covers. AHB,
# hclk, hresetn, cfg_irq and the hclk chain sit on the notch's north-facing edge over the configuration strip. West
# pins are on Metal3 and notch pins on Metal2. The south pins alternate between Metal2 and Metal4, each layer at
# 0.96 um, so that the span holds them at one pin every 0.48 um.
source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [slc_macro_roles $block]
set halo 10.0
set corner 20.0

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc box {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Ports by name patterns, in the order given, bus bits in order.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { utl::error FLW 940 "pin plan: no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# The rails join the TopMetal1 straps through via stacks about 1.6 um wide, which reach Metal2 on the rows at the
# south and notch edges. A Metal2 pin there would short them, so pins skip 1.2 um each side of a strap's centre.
proc near_strap {along} {
  set offset [expr {fmod($along - 25.2, 50.4)}]
  if {$offset < 0} { set offset [expr {$offset + 50.4}] }
  expr {$offset < 1.2 || $offset > 50.4 - 1.2}
}

# Puts the pins in order at a fixed pitch on one stretch of an edge, from its low end or centred on it, on the
# layers' tracks, taking the layers in turn. A pin is 0.2 um wide and 1 um long, inside the die with one end on its
# edge; the notch's edge is an inner one, which place_pin would not find by itself. The span is counted with the
# strap skips that the pins will meet.
proc spread {names edge low high fixed layers pitch anchor} {
  set count [llength $names]
  set track [expr {$edge eq "west" ? 0.42 : 0.48}]
  set span [expr {$count * $pitch}]
  if {$edge ne "west"} {
    set skipped 0
    set along [expr {ceil(($low + $pitch / 2) / $track) * $track}]
    set placed 0
    while {$placed < $count && $along <= $high} {
      if {[near_strap $along]} { incr skipped } else { incr placed }
      set along [expr {$along + $pitch}]
    }
    set span [expr {($count + $skipped) * $pitch}]
  }
  if {$span > $high - $low} {
    utl::error FLW 943 [format "pin plan: %d pins at %.2f um need %.1f um, the %s stretch has %.1f" \
      $count $pitch $span $edge [expr {$high - $low}]]
  }
  set start [expr {$anchor eq "low" ? $low : ($low + $high - $span) / 2}]
  set start [expr {ceil(($start + $pitch / 2) / $track) * $track}]
  set along [expr {$start - $pitch}]
  set index 0
  foreach name $names {
    set along [expr {$along + $pitch}]
    if {$edge ne "west"} {
      while {[near_strap $along]} { set along [expr {$along + $pitch}] }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list [expr {$fixed + 0.5}] $along] -pin_size {1.0 0.2}
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along [expr {$fixed + 0.5}]] -pin_size {0.2 1.0}
    }
  }
  if {$along > $high} {
    utl::error FLW 944 [format "pin plan: the %s pins run to %.1f um, past the stretch's end at %.1f" $edge $along $high]
  }
  utl::info FLW 941 [format "pins: %d on the %s edge from %.2f to %.2f um, %.2f um apart on %s" \
    $count $edge $start $along $pitch [join $layers " and "]]
}

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set notch_x [expr {($die_x0 + $die_x1) / 2}]
set notch_y [expr {($die_y0 + [um [$die yMax]]) / 2}]
lassign [box [dict get $macro D0]] d0_x0 d0_y0 d0_x1 d0_y1
lassign [box [dict get $macro D1]] d1_x0 d1_y0 d1_x1 d1_y1
lassign [box [dict get $macro D2]] d2_x0 d2_y0 d2_x1 d2_y1
lassign [box [dict get $macro T1]] t1_x0 t1_y0 t1_x1 t1_y1

# WEST EDGE
set return_pins [ports {s_axi_rvalid s_axi_rready s_axi_rlast s_axi_rresp* s_axi_rid* s_axi_rdata*
  s_axi_bvalid s_axi_bready s_axi_bresp* s_axi_bid*}]
spread $return_pins west [expr {$d0_y1 + $halo}] [expr {$d2_y0 - $halo}] $die_x0 {Metal3} 0.84 centre

set request_pins [ports {s_axi_arvalid s_axi_arready s_axi_arid* s_axi_araddr* s_axi_arlen* s_axi_arsize* s_axi_arburst*
  s_axi_awvalid s_axi_awready s_axi_awid* s_axi_awaddr* s_axi_awlen* s_axi_awsize* s_axi_awburst*
  s_axi_wvalid s_axi_wready s_axi_wlast s_axi_wstrb* s_axi_wdata*}]
spread $request_pins west [expr {$d2_y1 + $halo}] [expr {$t1_y0 - $halo}] $die_x0 {Metal3} 0.84 low

# SOUTH EDGE
# The clock and reset sit mid-span, with fill data to the west and requests and writeback data to the east. The
# span runs from D0's east edge to D1's west edge, since a halo keeps out only cells.
set south_pins [ports {mem_fill_valid mem_fill_ready mem_fill_last mem_fill_err mem_fill_data*
  clk rst_n test_mode scan_en {scan_in[[][0-7]]} {scan_out[[][0-7]]}
  mem_req_valid mem_req_ready mem_req_write mem_req_addr* mem_wdata_valid mem_wdata_ready mem_wdata_last {mem_wdata[[]*}}]
spread $south_pins south $d0_x1 $d1_x0 $die_y0 {Metal2 Metal4} 0.48 centre

# NOTCH EDGE
set fabric_pins [ports {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata*
  hclk hresetn {scan_in[[]8]} {scan_out[[]8]} cfg_irq ahb_hreadyout ahb_hresp ahb_hrdata*}]
# The router takes the die's notch as an obstruction, and a pin touching it as a short, so these pins end 0.3 um
# inside the core.
spread $fabric_pins notch [expr {$notch_x + $corner}] [expr {$die_x1 - $corner}] [expr {$notch_y - 1.3}] {Metal2} 1.92 centre

# MARGIN KEEP-OUT
# With a placement margin the strip between the core and the die's edge is no routing channel: the global router
# took the 1.44 um strip beside the west macros for vertical wires (rev-e-1), which would also bring wires nearer
# the edge than their layer's distance. Every signal layer is obstructed along every edge, up to 0.3 um short of
# the core at the vertical edges and 0.78 um short at the horizontal ones, clear of the edge rails' via stacks. A
# pin layer stays open over the stretch of its pins on that edge, so that the pins' wires leave them straight into
# the core.
set margin_rows [expr {[info exists ::env(SLC_MARGIN_ROWS)] ? $::env(SLC_MARGIN_ROWS) : 0}]
set margin_sites [expr {[info exists ::env(SLC_MARGIN_SITES)] ? $::env(SLC_MARGIN_SITES) : 0}]
if {$margin_rows && $margin_sites} {
  set site [slc_site]
  set depth_x [expr {$margin_sites * [um [$site getWidth]] - 0.3}]
  set depth_y [expr {$margin_rows * [um [$site getHeight]] - 0.78}]
  set die_y1 [um [$die yMax]]
  set bands [list \
    south [list $die_x0 $die_y0 $die_x1 [expr {$die_y0 + $depth_y}]] \
    east [list [expr {$die_x1 - $depth_x}] $die_y0 $die_x1 $notch_y] \
    notch_north [list $notch_x [expr {$notch_y - $depth_y}] $die_x1 $notch_y] \
    notch_east [list [expr {$notch_x - $depth_x}] $notch_y $notch_x $die_y1] \
    north [list $die_x0 [expr {$die_y1 - $depth_y}] $notch_x $die_y1] \
    west [list $die_x0 $die_y0 [expr {$die_x0 + $depth_x}] $die_y1]]
  set tech [ord::get_db_tech]
  set count 0
  dict for {edge band} $bands {
    lassign $band x0 y0 x1 y1
    set along_x [expr {$edge in {south north notch_north}}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      # The stretch of this edge's pins on this layer
      set low {}
      set high {}
      foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] px0 py0 px1 py1
            if {$px1 < $x0 || $px0 > $x1 || $py1 < $y0 || $py0 > $y1} continue
            set a0 [expr {$along_x ? $px0 : $py0}]
            set a1 [expr {$along_x ? $px1 : $py1}]
            set low [expr {$low eq "" ? $a0 : min($low, $a0)}]
            set high [expr {$high eq "" ? $a1 : max($high, $a1)}]
          }
        }
      }
      set pieces [list [list $x0 $y0 $x1 $y1]]
      if {$low ne ""} {
        set low [expr {$low - 1.0}]
        set high [expr {$high + 1.0}]
        set pieces [expr {$along_x
          ? [list [list $x0 $y0 $low $y1] [list $high $y0 $x1 $y1]]
          : [list [list $x0 $y0 $x1 $low] [list $x0 $high $x1 $y1]]}]
      }
      foreach piece $pieces {
        lassign $piece bx0 by0 bx1 by1
        if {$bx1 - $bx0 <= 0 || $by1 - $by0 <= 0} continue
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($bx0 * $dbu)}] \
          [expr {round($by0 * $dbu)}] [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
        incr count
      }
    }
  }
  utl::info FLW 945 [format "margin keep-out: %d obstructions on Metal1 to Metal5, %.2f um deep at the vertical edges \
and %.2f um at the horizontal ones" $count $depth_x $depth_y]
}

# Every port must have a place now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} { utl::error FLW 942 "pin plan: [$bterm getName] has no place" }
}
