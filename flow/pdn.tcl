# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip.
# Every strap crossing drops a via stack from Metal1, so the straps stand
# 100 um apart and each stack is three cuts wide: full-width stacks at a
# 50 um pitch took about 15% of the Metal2 and Metal4 tracks in the hub,
# for a static drop of 0.074% (signoff-3). Three cuts keep each Metal3 pad
# above the kit's minimum area.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3

# Flat macros
# The SRAM supply pins run upright on Metal4 across the whole macro, so each
# horizontal Metal5 strap over a flat macro lands on all of them.
define_pdn_grid -name flat_macros -macro -orient {R0 MX R180 MY} \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid flat_macros -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid flat_macros -layers {Metal4 Metal5}
add_pdn_connect -grid flat_macros -layers {Metal5 TopMetal1}

# Upright banks
# Turned banks have their Metal4 supply pins lying east-west, across the
# TopMetal1 straps, which reach them through via stacks. Metal5 is the only
# routing layer over these banks, and stacks over the whole 2.81 um pin
# closed it at every strap (global route overflow, all on Metal5), so each
# stack takes one row of cuts.
define_pdn_grid -name upright_macros -macro -orient {R90 R270 MXR90 MYR90} \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid upright_macros -layers {Metal4 TopMetal1} -max_rows 1
