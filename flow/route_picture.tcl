# ROUTE PICTURES
# A stage's DEF with the kit's views: the cells and wires without rows or grid, and the estimated congestion (RUDY).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {512x64 512x16 256x48 256x16} {
  read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(PICTURE_DEF)
set name $::env(PICTURE_DIR)/$::env(PICTURE_NAME)

set plain {}
foreach control {Rows/CoreSite Nets/Power Nets/Ground Layers/TopMetal1} {
  lappend plain -display_option [list $control false]
}
save_image -resolution 3.6 {*}$plain $name.png
save_image -resolution 3.6 -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] $name\_rudy.png

# CHANNEL AB
# The stretch of channel AB and the spine where the routes were tightest, at full size.
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -resolution 0.5 -area $::env(PICTURE_AREA) {*}$plain $name\_channel_ab.png
  save_image -resolution 0.5 -area $::env(PICTURE_AREA) -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] \
    $name\_channel_ab_rudy.png
}
