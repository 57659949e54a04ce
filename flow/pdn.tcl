# ==========================================================================
# pdn.tcl: power grid of block tcc
# ==========================================================================

# ==========================================================================
# Supply connections
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Standard cell grid
# ==========================================================================

# TopMetal1 straps carry the block's supply pins. The chip top joins them
# from TopMetal2, which the block leaves empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ==========================================================================
# SRAM grid
# ==========================================================================

# The SRAMs' supply pins run upright on Metal4 over the full height (VSS!)
# or over one part of it (VDD! low, VDDARRAY! high), so Metal5 straps every
# 20 um cross all three in either orientation.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 2.00 -pitch 20.00 -offset 4.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
