# MACRO ROLES
# The macros are found by their cells, and the ways by the order of their names: data of ways 0 to 3 are D0 to D3,
# check bytes of ways 0-1 and 2-3 are C0 and C1, tags of ways 0-1 and 2-3 are T0 and T1, and the lock map is L.
proc slc_macro_roles {block} {
  set roles {
    RM_IHPSG13_1P_512x64_c2_bm_bist {D0 D1 D2 D3}
    RM_IHPSG13_1P_512x16_c2_bm_bist {C0 C1}
    RM_IHPSG13_1P_256x48_c2_bm_bist {T0 T1}
    RM_IHPSG13_1P_256x16_c2_bm_bist {L}
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend found [[$inst getMaster] getName] $inst
    }
  }
  foreach cell [dict keys $found] {
    if {![dict exists $roles $cell]} {
      utl::error FLW 921 "macro roles: $cell is not in the plan"
    }
  }
  set macro {}
  dict for {cell names} $roles {
    set insts [expr {[dict exists $found $cell] ? [dict get $found $cell] : {}}]
    if {[llength $insts] != [llength $names]} {
      utl::error FLW 920 "macro roles: the plan has [llength $names] of $cell, the netlist [llength $insts]"
    }
    set sorted [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]]
    foreach role $names entry $sorted {
      dict set macro $role [lindex $entry 1]
    }
  }
  return $macro
}

# The cells' site, for the grid of sites and rows.
proc slc_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} { return $site }
  }
  utl::error FLW 923 "no library has the site CoreSite"
}
