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
# Metal1 rails under the rows and TopMetal1 straps north-south, which run to the die's edge and are the block's
# supply pins. The cell area takes no Metal5 straps: they would lie over the rails and block the via stacks from
# the rails to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -spacing 2.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# Each SRAM has its supply pins upright on Metal4 over its whole height. Metal5 straps cross them at a pitch that
# leaves about 80% of the Metal5 tracks free for signals across the macro, and join TopMetal1 above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 25.20 -offset 6.30 -spacing 1.80
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
