# SUPPLY PINS
# Only the TopMetal1 straps are the block's supply pins. The Metal1 rails and the macros' Metal5 straps also reach
# the die's edge, and the pins made there are taken off.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

# SUPPLY CHECK
# Every shape of both supplies must join the grid, and every macro supply pin must sit on a net.
check_power_grid -net VDD
check_power_grid -net VSS

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 930 "$open supply pins are on no net"
}
