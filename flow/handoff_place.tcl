# VIEWS
read_lef $::env(READ_TECH_LEF)
read_lef $::env(READ_CELL_LEF)
read_lef $::env(READ_LEF)
read_verilog $::env(READ_WRAPPER)
link_design $::env(READ_TOP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(READ_MACRO)]
if {$master eq "NULL"} {
  utl::error FLW 931 "chip read: $::env(READ_LEF) has no macro $::env(READ_MACRO)"
}
set width [$master getWidth]
set height [$master getHeight]

# OUTLINE AND NOTCH
# Every corner of the L but the notch's inner one lies on the bounding box. The notch runs from that corner to the
# corner of the box that the L lacks.
set outline {}
foreach obstruction [$master getPolygonObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "OVERLAP"} {
    set points [[$obstruction getPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      lappend outline [list [$point getX] [$point getY]]
    }
  }
}
set outline [lsort -unique $outline]
set corners [list [list 0 0] [list $width 0] [list $width $height] [list 0 $height]]
set inner [lmap point $outline {
  lassign $point x y
  expr {$x > 0 && $x < $width && $y > 0 && $y < $height ? $point : [continue]}
}]
set missing [lmap corner $corners { expr {[lsearch -exact $outline $corner] < 0 ? $corner : [continue]} }]
if {[llength $outline] != 6 || [llength $inner] != 1 || [llength $missing] != 1} {
  utl::error FLW 932 "chip read: the OVERLAP polygon of $::env(READ_MACRO) is no L in its bounding box ($outline)"
}
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $missing 0] corner_x corner_y
set notch [list [expr {min($inner_x, $corner_x)}] [expr {min($inner_y, $corner_y)}] \
  [expr {max($inner_x, $corner_x)}] [expr {max($inner_y, $corner_y)}]]
utl::info FLW 933 "chip read: bounding box [expr {$width / double($dbu)}] by [expr {$height / double($dbu)}] um,\
  notch [lmap value $notch { expr {$value / double($dbu)} }] um"

# CLEARANCE BY SIDE
# The widest clearance of any layer on a side. The notch's edges face the blocked notch and widen nothing.
set level $::env(READ_LEVEL)
set table $::env(READ_CLEARANCE)
if {![file exists $table]} {
  utl::error FLW 934 "chip read: no outline clearance table $table"
}
set file [open $table]
set lines [split [read $file] "\n"]
close $file
set columns {level layer edge reach_um inside_um clearance_um}
set clearance {}
set number 0
set rows 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line ","]
  if {[lindex $fields 0] eq "level"} {
    if {$fields ne $columns} {
      utl::error FLW 935 "chip read: $table line $number has the columns $fields, not $columns"
    }
    continue
  }
  if {[llength $fields] != [llength $columns] || ![string is double -strict [lindex $fields 5]]} {
    utl::error FLW 935 "chip read: $table line $number is not a row of $columns: $line"
  }
  lassign $fields row_level layer edge reach inside value
  if {$row_level ne $level} continue
  incr rows
  if {$edge ni {south east notch_north notch_east north west}} {
    utl::error FLW 935 "chip read: $table line $number names no edge of the L: $edge"
  }
  if {![dict exists $clearance $edge] || $value > [dict get $clearance $edge]} {
    dict set clearance $edge $value
  }
}
if {!$rows} {
  utl::error FLW 936 "chip read: $table has no row of level $level"
}
foreach side {south east north west} {
  if {![dict exists $clearance $side]} {
    utl::error FLW 936 "chip read: $table has no row of level $level on its $side edge"
  }
  set $side [expr {round([dict get $clearance $side] * $dbu)}]
  utl::info FLW 937 "chip read: $side clearance [dict get $clearance $side] um"
}

# DIE AND PLACEMENT
set die [list 0 0 [expr {($west + $width + $east) / double($dbu)}] [expr {($south + $height + $north) / double($dbu)}]]
initialize_floorplan -die_area $die -core_area $die -site CoreSite
set instance [$block findInst $::env(READ_INSTANCE)]
$instance setOrigin $west $south
$instance setPlacementStatus FIRM
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2

# NOTCH BLOCKAGES
# The notch is the safety island's, so it is closed to cells and to wires on every layer that the block obstructs.
set region [list [expr {$west + [lindex $notch 0]}] [expr {$south + [lindex $notch 1]}] \
  [expr {$west + [lindex $notch 2]}] [expr {$south + [lindex $notch 3]}]]
set region_um [lmap value $region { expr {$value / double($dbu)} }]
create_blockage -region $region_um
set blocked {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {$layer ne "OVERLAP" && $layer ni $blocked} {
    lappend blocked $layer
  }
}
foreach layer $blocked {
  create_obstruction -region $region_um -layer $layer
}
utl::info FLW 938 "chip read: die $die um, $::env(READ_INSTANCE) fixed at\
  ([expr {$west / double($dbu)}], [expr {$south / double($dbu)}]) um, notch blocked at $region_um um on $blocked"

# CHECKS
check_placement -verbose
utl::info FLW 948 "chip read: check_placement found no violation"

# The placement check passes a fixed block whatever its pins, so every pin shape of the block must keep out of the
# notch. Shapes may end on its edge.
set shapes 0
set intruders {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set x0 [expr {$west + [$box xMin]}]
      set y0 [expr {$south + [$box yMin]}]
      set x1 [expr {$west + [$box xMax]}]
      set y1 [expr {$south + [$box yMax]}]
      if {$x0 < [lindex $region 2] && $x1 > [lindex $region 0] && $y0 < [lindex $region 3] && $y1 > [lindex $region 1]} {
        lappend intruders [$mterm getName]
      }
    }
  }
}
foreach name [lsort -unique $intruders] {
  utl::warn FLW 939 "chip read: pin $name of $::env(READ_INSTANCE) reaches into the notch"
}
if {[llength $intruders]} {
  utl::error FLW 945 "chip read: [llength [lsort -unique $intruders]] pins reach into the notch"
}
utl::info FLW 946 "chip read: $shapes pin shapes of [llength [$master getMTerms]] pins clear of the notch"

write_def $::env(READ_DEF)
utl::info FLW 947 "chip read: placement read complete"
