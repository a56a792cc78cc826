# DECAP FILL
# Each four-site fill cell becomes a four-site decap cell, and each eight-site one two of them, wherever no signal
# wire on Metal1 comes within reach. Decaps placed over routed Metal1 broke its spacing, so each one goes only
# where the row is clear. The swap keeps every site filled, since a row gap breaks the pSD spacing of the cells on
# either side. The decap carries two fifths more Activ than the fill, which the kit's Activ density rule needs.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set decap [[ord::get_db] findMaster sg13g2_decap_4]
if {$decap eq "NULL"} {
  utl::error FLW 975 "no sg13g2_decap_4 in the libraries"
}
set decap_width [$decap getWidth]
set reach [expr {round(0.3 * $units)}]
set bucket [expr {10 * $units}]

# Metal1 of signal wires, in buckets of 10 um
set metal1 [dict create]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set x [expr {[$shape xMin] / $bucket}]} {$x <= [$shape xMax] / $bucket} {incr x} {
      for {set y [expr {[$shape yMin] / $bucket}]} {$y <= [$shape yMax] / $bucket} {incr y} {
        dict lappend metal1 $x,$y $box
      }
    }
  }
}

proc metal1_near {metal1 bucket x0 y0 x1 y1} {
  for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
    for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
      if {![dict exists $metal1 $x,$y]} {
        continue
      }
      foreach box [dict get $metal1 $x,$y] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

set swapped 0
set added 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_fill_4 sg13g2_fill_8}} {
    continue
  }
  set box [$inst getBBox]
  if {[metal1_near $metal1 $bucket [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]} {
    incr kept
    continue
  }
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  if {![$inst swapMaster $decap]} {
    utl::error FLW 976 "[$inst getName] could not take sg13g2_decap_4"
  }
  $inst setOrient $orient
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus $status
  incr swapped
  if {$master eq "sg13g2_fill_8"} {
    set second [odb::dbInst_create $block $decap "[$inst getName]_decap"]
    $second setOrient $orient
    $second setLocation [expr {[$box xMin] + $decap_width}] [$box yMin]
    $second setPlacementStatus $status
    incr added
  }
}
global_connect
utl::info FLW 977 "decap fill: $swapped fill cells became decaps and $added decaps were added beside them, $kept fill cells stay beside Metal1 wires"
