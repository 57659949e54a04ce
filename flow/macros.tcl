# ==========================================================================
# macros.tcl: SRAM placement from the data flow
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set left   [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right  [expr {double([$core xMax]) / $dbu}]
set top    [expr {double([$core yMax]) / $dbu}]

set channel   $::env(TCC_CHANNEL)
set clearance $::env(TCC_PIN_CLEARANCE)

# Every SRAM has its pins on the bottom edge in R0, so R0 faces them south
# and MX faces them north. Instance names keep the netlist's escapes, as
# in g_lane\[0\].u_lane, and the kept cleaner adds a slash.
proc sram_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

proc place_sram {inst x y orient} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  $inst setOrient $orient
  $inst setLocation [expr {int(round($x * $dbu / $grid)) * $grid}] [expr {int(round($y * $dbu / $grid)) * $grid}]
  $inst setPlacementStatus LOCKED
  puts [format "Macro: %-52s %8.2f %8.2f %s" [$inst getName] $x $y $orient]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc keep_out {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]
}

# ==========================================================================
# Lane SRAMs: link row north, cell-list row south
# ==========================================================================

# The lanes sit at the middle of both rows, the first half (rounded up) west
# of the gap that takes the south ports and the rest east of it, so that
# every lane sequencer stays close to the counter core at the centre. Each
# lane's cell-list SRAM sits under its link SRAM.
set links [sram_instances RM_IHPSG13_1P_256x48_c2_bm_bist {g_lane\[(\d+)\][./]u_lane[./]u_link_sram}]
set cells [sram_instances RM_IHPSG13_1P_256x48_c2_bm_bist {g_lane\[(\d+)\][./]u_lane[./]u_cell_sram}]
lassign [master_size RM_IHPSG13_1P_256x48_c2_bm_bist] lane_width lane_height

set south_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match cell_* $name] && ![string match cand_* $name] && [$bterm getSigType] ni {POWER GROUND}} {
    incr south_ports
  }
}
set port_gap [expr {$south_ports * $::env(TCC_PIN_PITCH) + 2 * $channel}]

set lanes [llength [dict keys [dict merge $links $cells]]]
set west_lanes [expr {($lanes + 1) / 2}]
set row_width [expr {$lanes * $lane_width + ($lanes - 2) * $channel + $port_gap}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set start [expr {$left + round(($right - $left - $row_width) / 2 / $site_width) * $site_width}]
set lane_x {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$start + $lane * ($lane_width + $channel)}]
  if {$lane >= $west_lanes} {
    set x [expr {$x + $port_gap - $channel}]
  }
  lappend lane_x $x
}
puts [format "Macro: %d south ports, port gap %.1f um, lane rows %.2f to %.2f um" $south_ports $port_gap $start [expr {$start + $row_width}]]

dict for {lane inst} $links {
  place_sram $inst [lindex $lane_x $lane] [expr {$top - $lane_height}] R0
}
dict for {lane inst} $cells {
  place_sram $inst [lindex $lane_x $lane] $bottom MX
}

# The channels inside each group carry no pins and stay free of cells
for {set lane 1} {$lane < $lanes} {incr lane} {
  if {$lane == $west_lanes} {
    continue
  }
  set x1 [expr {[lindex $lane_x [expr {$lane - 1}]] + $lane_width}]
  set x2 [lindex $lane_x $lane]
  keep_out $x1 [expr {$top - $lane_height}] $x2 $top
  keep_out $x1 $bottom $x2 [expr {$bottom + $lane_height}]
}

# ==========================================================================
# Cleaner SRAMs: east end of the middle band
# ==========================================================================

# Parity 0 sits above the centre line with its pins facing south, parity 1
# below it facing north, so that all four face the cleaner between them.
# The candidate SRAMs hold words 0 and 1 of every record in the same places.
# Each keeps the pin clearance from the lane SRAM row across from its back
# edge, and the candidate stream ports pass between them.
set cands  [sram_instances RM_IHPSG13_1P_256x64_c2_bm_bist {u_cleaner[./]g_word\[(\d+)\][./]u_cand_sram}]
set claims [sram_instances RM_IHPSG13_1P_256x16_c2_bm_bist {u_cleaner[./]g_parity\[(\d+)\][./]u_claim_sram}]

lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] cand_width cand_height
lassign [master_size RM_IHPSG13_1P_256x16_c2_bm_bist] claim_width claim_height

dict for {parity inst} $cands {
  if {$parity == 0} {
    place_sram $inst [expr {$right - $cand_width}] [expr {$top - $lane_height - $clearance - $cand_height}] R0
  } else {
    place_sram $inst [expr {$right - $cand_width}] [expr {$bottom + $lane_height + $clearance}] MX
  }
}

set x [expr {$right - $cand_width - $channel - $claim_width}]
dict for {parity inst} $claims {
  if {$parity == 0} {
    set y [expr {$top - $lane_height - $clearance - $claim_height}]
    place_sram $inst $x $y R0
  } else {
    set y [expr {$bottom + $lane_height + $clearance}]
    place_sram $inst $x $y MX
  }
  keep_out [expr {$x + $claim_width}] $y [expr {$x + $claim_width + $channel}] [expr {$y + $claim_height}]
}
