# Power grid

# Connect supplies, the SRAM array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails under TopMetal1 straps, which carry
# the block's supply pins north to south. Strap sizes are derived in the
# power grid run record.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 100.0 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross every SRAM's Metal4 supply pins with Metal5 straps. Metal5 stays
# over the macros because pdngen cannot stack vias from the Metal1 rails
# to TopMetal1 beside Metal5 straps that run parallel to the rails
# (PDN-0179). The pair pitch of 37.8 um puts a VDD strap over the 47 um
# band of short VDD! pins along each pin edge, in R0 and MX alike.
define_pdn_grid -name sram -macro -grid_over_boundary -halo {0 0 0 0} \
  -cells {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 2.18 -pitch 37.8 -offset 5.0 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
