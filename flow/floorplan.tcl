# ==========================================================================
# floorplan.tcl: outline sized from the synthesized netlist
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Synthesized area
# ==========================================================================

# ABC's buffers are removed right after the outline is drawn, so they are
# left out here. Each flop grows by the scan multiplexer.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set lib_cell [get_lib_cells -quiet */[$master getName]]
  if {$lib_cell ne "" && [get_property [lindex $lib_cell 0] is_buffer]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_dfrbp* [$master getName]]} {
    incr flops
  }
}

set scan_area [expr {$flops * $::env(TCC_SCAN_AREA)}]
set core_area [expr {($cell_area + $scan_area + $macro_area) / $::env(TCC_UTILIZATION)}]

# ==========================================================================
# Outline
# ==========================================================================

# A 2:1 core, no narrower than the lane SRAM rows with a channel between
# neighbours and the south port gap between the two groups
set lane_sram  [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set lane_width [expr {double([$lane_sram getWidth]) / $dbu}]
set lanes 0
set south_ports 0
foreach inst [$block getInsts] {
  if {[string match *u_link_sram* [$inst getName]] && [[$inst getMaster] isBlock]} {
    incr lanes
  }
}
foreach bterm [$block getBTerms] {
  if {![string match cell_* [$bterm getName]] && ![string match cand_* [$bterm getName]]} {
    incr south_ports
  }
}
set channel   $::env(TCC_CHANNEL)
set port_gap  [expr {$south_ports * $::env(TCC_PIN_PITCH) + 2 * $channel}]
set min_width [expr {$lanes * $lane_width + max($lanes - 2, 0) * $channel + $port_gap}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width  [expr {max(sqrt(2.0 * $core_area), $min_width)}]
set width  [expr {ceil($width / $site_width / 2) * 2 * $site_width}]
set height [expr {ceil($width / 2.0 / $row_height) * $row_height}]

# An outline fixed in the settings (at RTL freeze) is kept as it is
set margin_x [expr {ceil($::env(TCC_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(TCC_CORE_MARGIN) / $row_height) * $row_height}]
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
  lassign $::env(CORE_AREA) x1 y1 x2 y2
  set width  [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
} else {
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
  set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
}

puts [format "Outline: cells %.0f um2, scan %.0f um2 (%d flops), macros %.0f um2" $cell_area $scan_area $flops $macro_area]
puts [format "Outline: core %.2f x %.2f um, %.1f%% filled at the floorplan" $width $height \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($width * $height)}]]
if {$width > sqrt(2.0 * $core_area) + 2 * $site_width} {
  puts "Outline: the macro rows set the width, so the core is less than [expr {100 * $::env(TCC_UTILIZATION)}]% filled"
}
