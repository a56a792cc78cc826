# SCAN CHAINS
# Eight chains on clk and one on hclk, stitched by the places of the first global placement. Each clk chain takes
# an upright stripe of the die with an equal share of the flops, goes north on its west half and south on its east
# half, so that it starts and ends near the scan pins on the south edge.
set block [ord::get_db_block]
set core_chains 8
set band 20.0
set dbu [$block getDbUnitsPerMicron]

# Clock root of a register pin, through buffers and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Driver of a pin through buffers, as {instance pin} or {port name}.
proc driver_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [list $inst [[$driver getMTerm] getName]] }
    set iterm [$inst findITerm A]
  }
  return ""
}

set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain $inst [clock_root [$inst findITerm CLK]]
  }
}

# SYNCHRONIZERS
# A flop fed from the other clock, from a port or from a constant, whose only load is the D pin of one flop of its
# own clock, is taken as a synchronizer's first stage: the next flop of the chain is that load, so no chain ends on it.
set follower {}
set led {}
foreach inst $flops {
  set source [driver_of [$inst findITerm D]]
  set foreign 0
  if {$source eq ""} {
    set foreign 1
  } elseif {[lindex $source 0] eq "port"} {
    set foreign 1
  } else {
    set from [lindex $source 0]
    set cell [[$from getMaster] getName]
    if {[string match sg13g2_tie* $cell]} {
      set foreign 1
    } elseif {[dict exists $domain $from] && [dict get $domain $from] ne [dict get $domain $inst]} {
      set foreign 1
    }
  }
  if {!$foreign} continue
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $domain $next] && [dict get $domain $next] eq [dict get $domain $inst]
      && ![dict exists $led $next]} {
    dict set follower $inst $next
    dict set led $next $inst
  }
}

# Units of one flop, or a first stage with its follower, by clock.
set units {}
foreach inst $flops {
  if {[dict exists $led $inst]} continue
  set members [list $inst]
  if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $domain $inst] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
}

# Serpentine order over bands of one height, north or south.
proc serpentine {units band north} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$north ? $row : -$row}] $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# A stripe's units, west half north and east half south.
proc loop_order {units band} {
  set by_x [lsort -real -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  concat [serpentine [lrange $by_x 0 $half-1] $band 1] [serpentine [lrange $by_x $half end] $band 0]
}

proc flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 2]] }
  return $count
}

# Stripes of equal flop count from west to east.
proc stripes {units count} {
  set by_x [lsort -real -index 0 $units]
  set total [flop_count $by_x]
  set groups {}
  set group {}
  set taken 0
  set index 1
  foreach unit $by_x {
    lappend group $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $count && $taken >= $total * $index / $count} {
      lappend groups $group
      set group {}
      incr index
    }
  }
  lappend groups $group
  return $groups
}

if {![dict exists $units clk] || ![dict exists $units hclk]} {
  utl::error FLW 910 "scan stitch: flops found on clocks [dict keys $units], not on clk and hclk"
}
set chains {}
foreach stripe [stripes [dict get $units clk] $core_chains] {
  lappend chains [loop_order $stripe $band]
}
lappend chains [loop_order [dict get $units hclk] $band]
if {[llength $chains] != $core_chains + 1} {
  utl::error FLW 911 "scan stitch: [llength $chains] chains made, not [expr {$core_chains + 1}]"
}

# STITCH
# scan_out is tied low in the RTL: its tie cell goes, and the port joins the last flop's output.
proc output_net {inst block} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 912 "scan stitch: scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set length 0
  foreach unit $chain {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst $block]
      puts $report "$index [$inst getName]"
      incr length
    }
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    set readers 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} { incr readers }
    }
    if {$readers == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  utl::info FLW 913 "scan chain $index: $length flops"
  incr index
}
close $report
