# LAYOUT PICTURES
# The placed DEF with the kit's views: the cells and pins without rows or grid, and the estimated congestion (RUDY).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {512x64 512x16 256x48 256x16} {
  read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
set folder $::env(PICTURE_DIR)
read_def $folder/placed.def

set plain {}
foreach control {Rows/CoreSite Nets/Power Nets/Ground Layers/Metal1 Layers/Metal5 Layers/TopMetal1} {
  lappend plain -display_option [list $control false]
}
save_image -resolution 3.6 {*}$plain $folder/placed.png
save_image -resolution 3.6 -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] $folder/rudy.png
