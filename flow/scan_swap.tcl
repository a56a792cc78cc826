# SCAN FLOPS
# Every reset flop becomes its scan twin under the same name, so that the registers still pair with the RTL.
# SCE joins scan_en now, and SCD stays open until the chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set master [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

# Any other flop would be left out of the chains.
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_df* $cell] || [string match {sg13g2_dl[hl]*} $cell]} {
    utl::error FLW 901 "[$inst getName] is a $cell, which has no scan twin in this flow"
  }
}
utl::info FLW 902 "scan swap: $swapped flops now take scan_en"
