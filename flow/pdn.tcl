# ------------------------------------------------------------------
# pdn.tcl    rails, SRAM straps and TopMetal1 supply pins
# ------------------------------------------------------------------

source flow/libraries.tcl

read_db [build_path 2_floorplan.odb]

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Cell rails on Metal1, tied straight to full-height TopMetal1 straps,
# which are the supply pins of the macro. TopMetal2 stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) \
    -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET) -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------

# Banks stand upright (R0 or MX), so Metal5 straps cross their Metal4
# supply pins. The pitch gives at least two straps of each net over the
# periphery, where VDD! ends.
define_pdn_grid -name banks -macro -grid_over_boundary -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

add_pdn_stripe -grid banks -layer Metal5 -width $::env(PDN_SRAM_STRAP_WIDTH) \
    -pitch $::env(PDN_SRAM_STRAP_PITCH) -offset 2.0

add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# The twiddle table is turned, so its supply pins run east to west.
# Metal5 straps lie on them: 2.81 um wide at their 11.24 um pitch, VDD
# 4.26 um and VSS 9.88 um from its south edge.
define_pdn_grid -name twiddle -macro -grid_over_boundary -voltage_domains CORE \
    -cells RM_IHPSG13_1P_256x32_c2_bm_bist

add_pdn_stripe -grid twiddle -layer Metal5 -width 2.81 -spacing 2.81 \
    -pitch 11.24 -offset 4.26 -starts_with POWER

add_pdn_connect -grid twiddle -layers {Metal4 Metal5}
add_pdn_connect -grid twiddle -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db [build_path 3_pdn.odb]
