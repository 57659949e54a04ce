# ==========================================================================
# libraries.tcl: timing views for scripts outside the flow
# ==========================================================================

set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow ${cell_lib}_slow_1p08V_125C.lib
read_liberty -corner fast ${cell_lib}_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
