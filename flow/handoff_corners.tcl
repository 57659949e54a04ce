# ==========================================================================
# handoff_corners.tcl: Liberty files of the hand-off corners
# ==========================================================================

set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The kit characterizes its SRAMs fast at -55 C only, which stands in for
# the cells' -40 C
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Standard cells and every macro of the loaded database
proc corner_liberty {corner} {
  global cell_liberty sram_liberty corner_views
  lassign [dict get $corner_views $corner] cell_view sram_view
  set files [list ${cell_liberty}_$cell_view.lib]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { lappend files $sram_liberty/[$master getName]_$sram_view.lib }
    }
  }
  return $files
}

# Sign-off's parasitics of a corner, one file or none
proc corner_parasitics {corner folder} {
  global corner_views
  set cell_view [lindex [dict get $corner_views $corner] 0]
  set files [glob -nocomplain $folder/$cell_view.spef]
  if {[llength $files] != 1} {
    error "no sign-off parasitics for corner $corner in $folder"
  }
  return [lindex $files 0]
}
