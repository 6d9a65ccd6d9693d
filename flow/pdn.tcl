# supplies: the SRAMs' VDD! and VDDARRAY! join VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid: Metal1 rails, Metal5 straps east-west, TopMetal1 straps north-south as the block's pins
# The Metal5 straps sit midway between rails, so the stacks from Metal1 to TopMetal1 never pass through a strap of
# the other net. VDD and VSS straps repeat every 30.24 um (eight rows), closer than the 38.8 um height of an
# SRAM's VDD! pins, so every SRAM row gets a VDD strap across them whichever way it is mirrored.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block -layer Metal5 -width 2.0 -spacing 13.12 -pitch 30.24 -offset 1.89
add_pdn_stripe -grid block -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 13.6
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# SRAMs: the block's Metal5 straps cross their Metal4 supply pins
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary \
    {*}[expr {[info exists ::env(SRAM_PDN_HALO)] ? [list -halo $::env(SRAM_PDN_HALO)] : {}}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
